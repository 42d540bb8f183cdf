Cardigan-SEQ floorplan
======================

Cardigan-SEQ is laid out as one flat level in ASAP7, with about 46,000
standard cells and 24 macros in a core of 171.72 by 114.48 um. Samples enter
on the west edge and corrected samples leave on the east edge, and the
floorplan follows that data flow. The residue lanes sit next to their input
pins, their coefficient banks come next, and the accumulator banks and the
history inversion take the eastern half. The numbers below come from the
latest full netlist and its placement in layout run r8.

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
     - 5.4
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
     - 10.8
   * - M8
     - horizontal straps
     - 1.6
     - 21.6
   * - M9
     - vertical straps, the block's supply pins
     - 1.6
     - 21.6

The macros' supply pins are horizontal M4 bars. The banks draw most of the
power, so over them the M5 straps stand five times as dense as elsewhere and
are joined by vias to the M4 bars below and the M6 straps above. The vias
from M6 to M7 and from M8 to M9 are cut at 0.078 and 0.114 um, because the
default arrays stand closer than the rule deck allows.

A first estimate of the static drop was made on the placed design at TT,
fed at the M9 straps, with 1.2 mW in each coefficient bank, 2.5 mW in each
accumulator bank and 6 mW in the cells at a default activity (45 mW in all).
The worst drop is 1.22% on VDD, at the coefficient banks of lane 0, and
1.16% on VSS, against a limit of 2%. With the core grid's M5 straps alone
over the banks it was 1.83%, at the accumulator banks. The worst point on VSS
is the root mux of ``core_clk``, which still drives every clock pin directly,
so it will move once the tree is built. The clock tree and the power of the
real workload are still to come, so the estimate is repeated after routing.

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
