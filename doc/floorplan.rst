Cardigan-SEQ floorplan
======================

Cardigan-SEQ is laid out as one flat level in ASAP7, with about 46,000
standard cells and 24 macros in a core of 171.72 by 114.48 um. Samples enter
on the west edge and corrected samples leave on the east edge, and the
floorplan follows that data flow. The residue lanes sit next to their input
pins, their coefficient banks come next, and the accumulator banks and the
history inversion take the eastern half. The outline and placement figures
come from layout run r8, and those from the clock tree on from run r17.

.. figure:: pictures/floorplan_grid.png
   :width: 100%

   Floorplan with macros, pins and the power grid. North is up.

Outline
-------

The core is sized for 56% utilization, counting the synthesized standard
cells after the scan swap and the macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Standard cells from synthesis
     - 46,192
     - 6,894
   * - Scan swap, SDFH in place of DFFHQN
     - 10,640
     - 783
   * - Coefficient banks, ``fakeram7_64x28`` (14.63 x 6.00 um)
     - 16
     - 1,405
   * - Accumulator banks, ``fakeregfile_64x64`` (8.36 x 28.00 um)
     - 8
     - 1,873
   * - Total
     -
     - 10,955

At 56% this needs 19,562 um2. A core 1.5 times wider than tall is then
114.2 um high. We round the height up to 424 rows of 0.27 um (114.48 um),
which gives eight lane stripes of exactly 53 rows (14.31 um), and take the
width as 3,180 sites of 0.054 um (171.72 um). The core area is 19,659 um2
and the utilization 55.7%. Taps and end caps add another 0.6%.

The margin between die and core is 2.16 um on every side. It holds the pins
and keeps them clear of the first row. 2.16 um is the smallest distance that
is a whole number of rows (8), of sites (40) and of M4 and M5 tracks (45), so
the core origin lies on all three grids. The die is 176.04 by 118.80 um.

Bands
-----

The core is split into three bands from west to east.

.. list-table::
   :header-rows: 1

   * - Band
     - x (um)
     - Contents
   * - Lane
     - 2.16 to 53.68 (0 to 30%)
     - input registers at their pins, then the eight residue lanes in stripes
       of 14.31 um, lane 0 in the south and lane 7 in the north
   * - Coefficient
     - 53.68 to 93.17 (30 to 53%)
     - banks A and B of each lane in its stripe, and the register port
       under the north pins
   * - History
     - 93.17 to 173.88 (53 to 100%)
     - four accumulator banks on each long edge with the adaptation logic
       west of each, the history inversion between the two rows, and the
       output registers at the east pins

The lane stripes follow the slot order of the samples on the west edge, so
that lane ``k`` meets the bits of slot ``k`` without crossing the others.

Macros
------

Every macro has its pins on M4 along its west edge and blocks M1 to M4. All
24 stand in orientation N, so their pins face west toward the logic that
drives them. Each is fixed on the placement grid and has a halo of 2 um, in
which the rows are cut, so no cell comes closer.

The coefficient banks of a lane sit side by side in its stripe, A at x =
55.78 um and B at 76.41 um. Each pair is centred in its stripe and then moved
to the nearest multiple of 2.16 um from the core edge. On that grid the
macro's pins, 0.048 um apart, land on M4 tracks. The channel of 7 to 9 um
between the pairs of neighbouring lanes carries the lane outputs east and
stays free of macros.

The 6 um between A and B leaves B's 65 pins room to escape and was meant for
B's capture registers. The placer puts these west of A instead, with A's,
next to the bank mux that reads both. The read paths from either bank still
have over 600 ps of slack at SS, so we leave them there.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Banks A and B, y (um)
     - 6.48
     - 21.60
     - 34.56
     - 49.68
     - 62.64
     - 77.76
     - 92.88
     - 105.84

The accumulator banks of lanes 0 to 3 stand on the south edge of the core,
and those of lanes 4 to 7 on the north edge (y = 88.56 um, 0.08 um below the
core edge, the nearest 2.16 um step). Along each edge they sit at x = 103.36,
124.09, 144.77 and 165.51 um, with lane 0 and lane 4 in the west. The last
pair stands at the core's east edge. The spacing leaves each bank the same
strip of 8.3 um of adaptation logic to its west, between the halos, and the
row of four spans 70.5 um. The adaptation logic of a lane is about 110 um2,
so its strip of 8.3 by 28 um is half full.

Pins
----

Pins lie on the die edge, centred on a track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Order
   * - West
     - M4
     - ``in_data``, ``in_valid``, ``in_phase``, ``core_clk``, ``core_rst_n``
     - the 12 bits of slot ``k`` spread over lane stripe ``k``, south to
       north; the four others at mid-height
   * - East
     - M4
     - ``out_data``, ``out_valid``
     - slots in order over the 54 um between the two rows of accumulator
       banks (y = 32.65 to 86.08 um), ``out_valid`` at mid-height
   * - North
     - M5
     - ``reg_*``
     - over the coefficient band (x = 54.16 to 92.65 um): clock, reset,
       request, address, write data, acknowledge, read data
   * - South
     - M5
     - ``scan_*``
     - ``scan_in[i]`` and ``scan_out[i]`` under the strip of chain ``i``,
       clear of the accumulator banks; ``scan_clk``, ``scan_mode`` and
       ``scan_en`` near x = 48 um

Signals are routed on M2 to M7. M8 and M9 carry only the supplies.

Density by region
-----------------

The cell area of each unit is taken from the netlist after the scan swap.
The registers keep their names, but synthesis renames the logic, so each
unnamed cell is counted with the unit that most of its neighbours belong to.
The free area of a band is its area less the macros with their halos.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (um2)
     - Band in the plan
   * - Input stage
     - 323
     - lane
   * - Residue lanes
     - 2,812
     - lane
   * - Coefficient unit
     - 709
     - coefficient
   * - Registers
     - 96
     - coefficient
   * - Register port
     - 138
     - coefficient
   * - Adaptation lanes
     - 875
     - history
   * - History inversion
     - 2,717
     - history

.. list-table::
   :header-rows: 1

   * - Band
     - Free area (um2)
     - Cells by the plan (um2)
     - Density by the plan
     - Density as placed
   * - Lane
     - 5,898
     - 3,173
     - 54%
     - 58%
   * - Coefficient
     - 1,541
     - 973
     - 63%
     - 54%
   * - History
     - 6,389
     - 3,656
     - 57%
     - 58%

No band is above 65% at the start. The floorplan check recomputes both
columns from the layout and fails above that limit.

The placer follows the plan for the lanes, the adaptation logic and most of
the register port. It moves the coefficient unit (97% of it) and the register
file (87%) east into the history band, between the two rows of accumulator
banks. The coefficient unit sends its four sets of history coefficients and
products, 896 bits, to the history inversion, and the register file reads the
512 bits of accumulator data, so the wires are shorter there. We keep that
placement, because routing is light and the timing is met (see below).

.. figure:: pictures/placed_cells.png
   :width: 100%

   Cells after placement.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical strap pairs
     - 0.12
     - 2.7
   * - M5 over the macros
     - vertical strap pairs, joined to the macros' M4 bars
     - 0.12
     - 1.08
   * - M6
     - horizontal strap pairs
     - 0.288
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 5.4
   * - M8
     - horizontal straps
     - 1.6
     - 10.8
   * - M9
     - vertical straps, the block's supply pins
     - 1.6
     - 10.8

The macros' supply pins are horizontal M4 bars. The banks draw most of the
power, so over them the M5 straps stand five times as dense as elsewhere and
are joined by vias to the M4 bars below and the M6 straps above. The vias
from M6 to M7 and from M8 to M9 are cut at 0.078 and 0.114 um, because the
default arrays stand closer than the rule deck allows.

A first estimate of the static drop was made on the placed design at TT,
fed at the M9 straps, with 1.2 mW in each coefficient bank, 2.5 mW in each
accumulator bank and 6 mW in the cells at a default activity (45 mW in all).
It gave 1.22% on VDD with straps on M5, M7, M8 and M9 half as dense as in the
table. The workload draws far more. Sign-off counts 123 mW on the routed
design, of which 99 mW are in the banks. A coefficient bank draws 3.0 mW by
that count, against its budget of 1.2 mW, and an accumulator bank 1.5 mW. The
banks' Liberty views give a clock pin alone 1.4 mW when it runs every cycle
at 1.06 GHz. With that power
the first grid dropped 4.3% on VDD and 3.1% on VSS, at the coefficient banks
of lanes 0 and 4. The straps on M5, M7, M8 and M9 now stand twice as dense.
The layout's own estimate with the same bank power, fed at the M9 pins, fell
from 3.1% to 1.0% on VDD and from 2.1% to 1.0% on VSS, and sign-off finds
1.75% on VDD and 1.64% on VSS, at the coefficient banks of lanes 0 and 4, so
the layout's estimate reads low by about 40%.

Speed grade 1200 draws 132 mW at its workload, simulated at 833 ps. With the
grid of the table its first routed runs dropped 1.91% on VDD and 1.78% on VSS
in sign-off, 95% of the limit, and the drop stood at 9 to 13 mV over the whole
two columns of coefficient banks, against 1 to 3 mV elsewhere. Over the banks
only M5 to M7 carry signals, and M5 already stands at 1.08 um there, so the
grade's grid puts the M6 and M7 straps at 2.7 um in place of 5.4 um. That
took 17% of the M6 tracks and 33% of the M7 tracks, where global routing had
used 24% and 12%, and routing stayed clean. Sign-off then found 0.93% on VDD
and 0.91% on VSS (layout run ``g1200``). The released grade keeps the grid of
the table. The congestion map of the grade's placed design
(``doc/pictures/placed_congestion_1200.png``) shows the banks at full use, since
they block M1 to M4, and the channels between the coefficient banks as the
busiest logic; the routed grade is in ``doc/pictures/routed_1200_small.png``.

Scan
----

After the floorplan every flip-flop but the four stages of the two reset
synchronizers becomes an SDFH scan flip-flop, whose only output is QN, so
the chains invert. After the first global placement the flip-flops are
stitched into 16 chains by location. The 10,565 flip-flops on ``core_clk``
are cut into 15 vertical strips of equal count, from west to east, and each
chain runs north through the west half of its strip and back south through
the east half, from ``scan_in[i]`` to ``scan_out[i]``. The 75 flip-flops on
``reg_clk`` form chain 15. No chain ends on the first stage of a synchronizer.
``scan_en`` drives every SE pin and is buffered by the repair after placement.

Placement
---------

With estimated wires the placed design meets ``core_clk`` at SS with 58 ps to
spare (a period of 883.4 ps would do). The worst paths, all within 3 ps of
each other, are the residue loops of lanes 3, 6 and 7, the write data of the
adaptation in lane 7 and the look-ahead sum of the history inversion. The
worst runs from a loop register through two fanout buffers and a chain of
full adders to the next loop register, and the wires on it add 2 ps, so its
margin is set by the netlist, not by the floorplan. Hold is repaired after the
clock tree. A trial global route uses 17.7% of the tracks with no overflow,
and its tightest spot, at the corner of the accumulator bank of lane 5, is
89% full.

.. figure:: pictures/placed_congestion.png
   :width: 100%

   Estimated routing congestion after placement.

The picture below shows the placed cells of run r17 coloured by unit.
Registers take their unit from their instance names. The logic that synthesis
renamed takes the unit that most of its neighbours have, as in the density
table. The buffers added by the repair stay grey, as do the few cells that the
vote leaves without a unit. The legend gives the number of instances in each
colour. Samples cross the block from west to east. The input stage lines the
west edge behind the ``in_data`` pins, the residue lanes fill the lane band up
to the coefficient banks, and the history inversion fills the history band
between the two rows of accumulator banks up to the ``out_data`` pins on the
east edge. The history inversion also reaches into the lane band, west of the
coefficient banks of lanes 0 to 2 and in the channels between the bank pairs.
The coefficient unit sits in the middle of the history band. Inside it, level
with the banks of lane 4, lie the registers, the block counters of the input
stage and the read multiplexer of the accumulator banks, which takes the
colour of the adaptation lanes because it hangs on the bank outputs. Each
adaptation lane fills the strip west of its accumulator bank, and the register
port lies under the north pins, above the coefficient banks of lane 7. The
clock tree and the port buffers are built after placement, so the clock colour
marks only the two root muxes and the reset synchronizers, which are too small
to see at this scale.

.. figure:: pictures/placed_units.png
   :width: 100%

   Placed cells of run r17 by unit, with the coefficient and accumulator banks
   of each lane. North is up.

Clock tree
----------

Both trees start at their root muxes, which select ``scan_clk`` in test mode
(see the specification, "Clocks, resets and modes"). The placer leaves each
mux halfway between its own clock port and ``scan_clk`` on the south edge.
Before the tree is built, each mux is moved next to its functional clock port
(``core_clk`` on the west edge, ``reg_clk`` on the north edge), behind the port
buffer that every port gets. That takes about 10 ps off the insertion delay of
``core_clk``.

The tree is built with SLVT buffers (BUFx4 to BUFx24), a skew limit of 40 ps
and clock wires estimated on M5, and the clock gates may be sized up in SLVT.
The flip-flops stay RVT. The threshold of the tree cells sets most of the
insertion delay. On the placed design at SS, with the late derate, the mean
arrival at the flip-flops of ``core_clk`` was

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Mean arrival
     - Skew
   * - RVT
     - 388 ps
     - 6 ps
   * - LVT
     - 290 ps
     - 23 ps
   * - SLVT
     - 235 ps
     - 14 ps
   * - SLVT, root mux at its port
     - 225 ps
     - 14 ps

The tree has five levels of buffers below the root mux. The wires are what
makes it slow.
M5 has about 19 ohm/um in the estimate, so a stage cannot drive far, and the
trunk from the west edge to the middle of the core alone takes about 70 ps.

Banks
~~~~~

The 24 banks have 32 clock pins of 25 fF each. The tree builder would give
them a tree of their own, balanced apart from the flip-flops, so their clock
pins are taken off before the tree is built and hung on it afterwards.

The 16 coefficient banks are not gated. They hang on a branch of their own,
which leaves the tree right below its root buffer and is built by the tree
builder. The branch reaches the banks about 50 ps before the flip-flops.
Hanging each bank on a nearby net of the tree instead slowed the tree by up
to 20 ps, since the heavy pins and the long wires to them load its upper
levels, and the bank pins came out anywhere from 80 ps early to 10 ps late.

The early clock is scheduled on purpose, one row per clock pin in the offset
table of the layout flow (sink, offset, the paths that it serves as a pin
pattern, and the reason). Each coefficient bank is planned 50 ps early for
the paths that it captures, its address, enables and write data (36 pins).
These are short, and the bank's hold time is 50 ps, so they are the ones at
risk at FF. Delay buffers in front of a bank would set a later offset. A
register in the table gets delay buffers for a late offset, and moves up to
the net ahead of its own for an early one. Port registers get no offset,
since the port budgets count from the mean arrival.

The offset check measures what each offset buys, and the document "Clock
offsets" gives its figures by bank. In layout run signoff the banks are built
42 to 44 ps early at SS, which shrinks to 24 to 26 ps at FF. Their inputs meet
hold at FF by 16 to 30 ps as built, with 5 hold buffers in front of all 16
banks together, where 12 of the 16 banks would miss hold by up to 10 ps at the
mean arrival. The reference run offsets_zero, laid out from the same netlist
and flow with every offset at 0 ps, needed 173 hold buffers in front of the
banks, 16 to 48 a bank. Its bank branches came out 13 to 18 ps late, since one
delay buffer moves a bank by a coarse step, so the saving also holds those
late arrivals. With the offset the inputs keep at least 239 ps of setup at SS,
and the read data gains the 50 ps. Every bank offset is therefore kept at
-50 ps.

The 8 accumulator banks sit behind the clock gate of their adaptation lane.
The tree builder places each gate late enough to balance the gated
flip-flops, so the gate's output comes about 210 ps after the edge and the
bank cannot be early without a copy of the gate. Each accumulator bank hangs
on its gate's net through a buffer beside it, 25 to 30 ps after the mean
arrival, with no offset. Hold repair pads its inputs.

After the tree
~~~~~~~~~~~~~~

Once the banks hang on the tree, the constraints are read again, so that the
port budgets count from the tree's mean arrival, and setup and hold are
repaired at SS and FF with a hold margin of 10 ps. The repair also sees the
shift mode. There ``scan_clk`` runs through both root muxes, so the
flip-flops of the register port launch into the synchronizers of the core
tree, and the scan ports are timed against the mean arrival of both trees.
The functional mode checks no hold on these paths. Without the shift mode,
up to 40 of them missed hold by as much as 49 ps at FF.

The routed design, extracted, gives at SS with the late derate:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Routed
   * - Mean arrival, flip-flops of ``core_clk``
     -
     - 243 ps
   * - Latest flip-flop
     -
     - 264 ps
   * - Latest sink without an offset
     - 230 ps
     - 270 ps (an accumulator bank)
   * - Latest sink, offsets included
     - 350 ps
     - 270 ps
   * - Skew among the sinks without an offset
     - 80 ps
     - 36 ps
   * - Offset of the coefficient banks
     - within 120 ps
     - 49 to 57 ps early
   * - Hold buffers
     - under 10% of cell area
     - 3,388, 3.3%
   * - SLVT cells
     - at most 32%
     - 0.8%

Sign-off's own extraction puts the mean arrival at 221 ps. The latest sink
misses the plan of 230 ps by 40 ps in the layout's extraction, so a late
offset can be at most 80 ps there.

Routing
-------

Signals are routed on M2 to M7. Global routing uses 18.8% of the tracks with
no overflow, and its fullest spot, west of the coefficient banks between
lanes 2 and 3, is 90% full. Detailed routing ends with no violation after five rounds, with
266 mm of wire, three quarters of it on M2 to M4. Filler cells then close every row. They
are plain fillers, since decap cells carry M1 shapes that could break spacing
to the wires already routed. The banks have no layout in the kit and stay
empty in the merged GDS.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, SS
     - Hold WNS, FF
     - Hold buffers
     - Cell area (um2)
   * - Placement, ideal clocks
     - +49 ps
     - -13 ps
     -
     - 7,827
   * - Clock tree and repair
     - +21 ps
     - +10 ps
     - 2,486
     - 8,115
   * - Global route and repair
     - +13 ps
     - +12 ps
     - 3,388
     - 8,183
   * - Routed, extracted
     - +16 ps
     - +12 ps
     - 3,388
     - 8,183

Setup TNS is zero at every step. Sign-off, with its own extraction and both
modes at SS, TT and FF, finds 32 ps of setup slack at SS and 12 ps of hold
slack at FF. From the netlist to the GDS the flow takes about two minutes on
eight threads.

.. figure:: pictures/routed.png
   :width: 100%

   Routed layout, without the power grid.
