Cardigan-SEQ integration
========================

Release 1.0 of Cardigan-SEQ goes to chip integration as a hardened block: the
routed layout of run ``signoff``, 176.04 by 118.80 um, with its pins on the die
edge and its supplies on M9 straps. The top level places it as a macro, routes
to its pins, feeds its straps and times it through the views below.

Release 1.1 adds speed grade 1200 (``core_clk`` at 1.2 GHz), the same block in
the same footprint, described under "Speed grade 1200" near the end. Until
that section, every figure here is of the released grade's layout and names
its source:

* the whole sign-off of layout run ``signoff`` with the reset fix, which
  ended in SIGNOFF PASS and whose record is commit b63dcff, and the project's
  own checks on the same layout,
* the views of run ``signoff`` and their check (commit 1df6822),
* ``make power-modes`` on the earlier layout of run ``signoff`` at commit
  9a589b7, which was not run again.

Release 1.4 counts power and drop on the stream, the part of the
testbench's workload run in which a block arrives in every cycle, where
earlier releases counted the whole run with its register writes and
read-backs. Sign-off's power and drop figures below are counted that way on
the layouts with the reset fix. The power per mode of the two grades is that
of ``make power-modes`` at commit 9a589b7 on their earlier layouts, and is
named so wherever it is given.

Layouts with the reset fix
--------------------------

After release 1.7 the reset synchronizers were changed (R61 in the
Cardigan-SEQ design review). Every level but ECO 2 was laid out again from
RTL with the layout inputs of commit 6b33044, and the compact derivative once
more with the clock offset fix of commit c0ccf5d; ECO 1 ran on each grade's
new layout with the ECO stage of commit 33540c8. The layout runs keep their
names, so every figure below that names run ``signoff``, ``g1200``,
``signoff_eco1``, ``g1200_eco1``, ``compact`` or ``compact_b`` is of the new
layout. ECO 2 was not built again (see its section). The views were written
again once the constraints' reset comments changed; for the grades, the
derivative and revision B only the comments of the timing constraints
differ from the views first written from these layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout run
     - Views in ``views/``
   * - ``cardigan_seq``
     - ``signoff``
     - commit aabf4ab (timing as in 1df6822)
   * - ``cardigan_seq_1200``
     - ``g1200``
     - commit aabf4ab (timing as in 8ad2c1c)
   * - ``cardigan_seq_eco1``
     - ``signoff_eco1``
     - commit 8f2ccbc
   * - ``cardigan_seq_1200_eco1``
     - ``g1200_eco1``
     - commit d4f7d25
   * - ``cardigan_seq_compact``
     - ``compact``
     - commit 1655f3c (timing as in 59d0ee9)
   * - ``cardigan_seq_compact_b``
     - ``compact_b``
     - commit 1655f3c (timing as in 3bcff89)

The abstracts did not change. Each level's LEF equals the one committed
before the fix, so footprints, pins and supply pins stay as described below.
A top that takes one of these levels reads again:

* the GDS of its layout run,
* the timing views and the top's constraints, whose clock arrivals and port
  delays moved by a few ps,
* the level's offset table (document "Clock offsets"), since every tree was
  built again,
* the scan chain order, which the stitch by location sets again on the new
  placement (the 16 chains keep their lengths, and the patterns must be
  generated on the new netlist).

At the pins the resets now behave as the interface specification gives in
section "Resets". Each reset input clears only the first stages of its
synchronizer, and each domain's reset rises and falls on an edge of its own
clock.

* ``reg_ack`` and ``reg_rdata`` are 0 from the moment ``reg_rst_n`` falls,
  held there by an asynchronously cleared second stage of the register
  port's synchronizer.
* ``out_valid`` and ``out_data`` are 0 from the first rising edge of
  ``core_clk`` in the core reset.
* A register request can start on the fourth rising edge of ``reg_clk``
  after ``reg_rst_n`` rises, where it was the third.
* The core side is released on the same edges as before.

The core reset masks the outputs through a gate on every output path, and
the path from the core reset synchronizer's last stage is now the latest at
the outputs. In run ``signoff`` the views give ``out_data`` and ``out_valid``
up to 539 ps from the clock at SS, against 428 ps on the earlier layout (see
"Port budgets").

Views
-----

``make views`` builds the views in ``build/views/`` from the routed run named
in ``build/layout/final/run.txt``. The small ones that the top reads, the
abstract, the timing views and the top's constraints, are also kept in the
repository's folder ``views/``, and sign-off finds each of them equal to the
one just built. The others are rebuilt with the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Kept in
   * - ``cardigan_seq.lef``
     - the abstract: size, signal pins, supply pins on M9, and every layer
       from M1 to M9 blocked over the whole block
     - ``views/``
   * - ``cardigan_seq_func_SS.lib``, ``_func_TT``, ``_func_FF``,
       ``_shift_SS``, ``_shift_FF``, ``_capture_SS``, ``_capture_FF``
     - timing views, one for each mode and corner at which the top times it
     - ``views/``
   * - ``cardigan_seq_func_SS.sdc`` and so on
     - the top's constraints, one beside each timing view
     - ``views/``
   * - ``cardigan_seq.v``
     - the netlist as routed, scan chains stitched, without fillers, taps and
       decaps, for timing and simulation
     - ``build/views/``
   * - ``cardigan_seq_physical.v``
     - the same netlist with fillers, taps, decaps and supply connections,
       for LVS of the top
     - ``build/views/``
   * - ``cardigan_seq_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the routed wires, by the platform's ASAP7 extraction rules
     - ``build/views/``
   * - ``cardigan_seq.def``
     - the routed layout
     - ``build/views/``
   * - ``cardigan_seq.gds``
     - the layout, cells merged, top cell ``cardigan_seq``
     - ``build/views/``

The 24 banks (16 ``fakeram7_64x28`` and 8 ``fakeregfile_64x64``) are empty
cells in the GDS, as the platform has no layout for them. The top's own merge
must bring their layouts in.

.. code-block:: sh

   make views                  # build/views/, then the check
   make views VIEWS_RUN=r16    # the views of another routed run
   make views-check-bad        # the check on spoiled copies, which must fail
   make views-update           # the small views into views/, once the check passes

Timing views
~~~~~~~~~~~~

The top times the functional mode at SS, TT and FF, and the shift and capture
modes for setup at SS and for hold at FF. Each timing view is written in a
session of its own with only that corner's libraries loaded, since with
several corners in one session the fast view takes the slow clock-to-output
and hides hold misses at the top. The views are written from the block's
constraints of their mode without ``set_driving_cell``, because the model
would otherwise count the clock port's driving cell into every arc.

The views carry the block's clock tree and the constraints' derates: 5% on
cells and wires, and 10% on the banks, whose Liberty views are typical only.
The router writes the setup and hold checks of the inputs with the derates but
the clock-to-output and clock tree arcs without them. In run ``signoff`` the
unscaled model gives ``out_valid`` 464 ps late at SS, against 484 ps in flat
timing. These arcs are therefore scaled by 0.95 (early) and 1.05 (late) after
writing, which is exact because no output path of the block passes a bank.
The top should leave the block's instance out of its own derates.

ASAP7's extraction rules hold a single process corner, so the three SPEF
files carry the same wires. They are named by corner so that each is read
beside the Liberty of that corner in a flat run. A flat run of the four
instances at the top reads each file once for each instance, with
``read_spef -path``.

The top's constraints
~~~~~~~~~~~~~~~~~~~~~

Each of the top's files holds the clocks, case analysis, output load, port
budgets and exceptions of the block's constraints for one mode, and reads no
other file. The block counts its port budgets from the clock at the register
nearest the mean arrival, the late arrival for ``-max`` and the early one for
``-min``, as sign-off reads the constraints in OpenROAD. The top's files give
the same delays as plain numbers counted from the clock edge at the block's
clock pin, read in OpenROAD from the routed netlist and parasitics of the
corner. They change with each layout run. In run ``signoff`` at SS,
``core_clk`` reaches that register 193.58 ps (early) to 229.76 ps (late) after
the pin, so the budget of 0 to 330 ps at ``in_data`` becomes an input delay of
193.58 to 559.76 ps. Every mode and corner is listed under "Port budgets". The
top's tree must clock the registers that launch into the block and capture
from it at the block's arrival, so that these delays hold.

The files set no derate, since the views carry the block's, and no driver,
since the top has its own. They are meant for a top that places one instance
with the block's ports as its own. Two of their exceptions need care at the
chip top:

* The resets' bound (``set_max_delay -ignore_clock_latency``) holds inside the
  block, where sign-off checks it. A timing view cannot hold a bound that
  leaves out the clock's latency. In run ``signoff`` the views read the reset
  pins 62 to 220 ps better than flat timing, so the top should take no figure
  for ``core_rst_n`` or ``reg_rst_n`` from the views.
* The exceptions between ``core_clk`` and ``reg_clk`` name whole clocks. They
  match no path through the timing views and serve flat timing of the block.
  In a top that has paths of its own between the two clocks, they must be
  limited to the paths inside the block's instances.

The check
~~~~~~~~~

The check that ends ``make views`` reads the views back as the top would:

* the abstract's size and every pin's direction, layer and shape against the
  final DEF, the supplies on M9 alone and all nine metal layers blocked,
* the GDS's single top cell, its extent against the die and its 24 empty
  bank cells, and the DEF against the run's,
* the netlist without a physical cell, and the physical netlist with every
  component of the DEF and the supply connections,
* the top's constraints, with a title line saying that they are generated,
  nothing sourced, no path, driver or derate, and every clock, uncertainty,
  case analysis, load and exception of the block's constraints,
* in every mode and corner, the netlist flat in OpenROAD with the parasitics
  of that corner and the block's constraints without drivers, with every
  loaded net annotated (153 carry-out pins of full adders drive no load and
  have no wire),
* in every mode and corner, the timing view and the top's constraints in
  OpenROAD around a wrapper that instantiates the block on its abstract, with
  every port of the DEF and the view's library name.

At each port the second reading must match the first: setup and hold slack,
the latest and earliest arrival that an input's registers take, and an
output's clock-to-output, early and late. A view may read at most 1 ps better
and 10 ps worse than flat timing. The router's timer takes the root clock
muxes a few ps later than OpenROAD does, so in run ``signoff`` the views read
up to 3.8 ps worse in the functional mode and 7.7 ps worse in the test modes,
and at most 0.5 ps better. The clock pins and the reset pins are not
compared, and the four unread bits of ``reg_wdata`` must have no arcs. In the
shift mode OpenSTA takes a clock gate whose SE input is held at 1 for a
constant and leaves the registers behind it unclocked, so the flat reading
sets those SE pins to no value.

The check passes on the views of run ``signoff`` (329 pins, 7 modes and
corners, commit 1df6822). ``make views-check-bad`` spoils
copies of the views, and the check must fail on each of a taller abstract
with a pin moved, an input budget of the top's constraints 20 ps late,
constraints that source the sign-off helper, the slow and fast capture views
swapped, a port taken off a view, a net taken out of the typical parasitics,
and the fast shift view in place of the functional one. It was not run on
the views with the reset fix. The shift and capture views
time the ports alike (every port path ends at the same registers on the same
tree), so one of them in place of the other is no fault.

Size and pins
-------------

The block is 176.04 by 118.80 um (20,914 um2). The core inside it is 171.72
by 114.48 um, 2.16 um from every edge. The sign-off of run ``signoff``
counts 52,582 standard cells in it besides taps, fillers and decaps, and 24
SRAM macros.

Every signal pin is a rectangle of 0.024 by 0.084 um on the die edge,
centred on a track. Samples come in from the west and leave to the east, the
register port sits on the north edge and the test ports on the south edge.
The positions below are the pins' centres, read from the DEF of run
``signoff``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Position (um)
   * - West
     - M4
     - 96
     - ``in_data[95:0]``
     - y = 3.66 to 115.16, the 12 bits of sample ``k`` over lane stripe ``k``
   * - West
     - M4
     - 4
     - ``core_rst_n``, ``in_valid``, ``in_phase``, ``core_clk``
     - y = 58.52, 59.10, 59.72 and 60.30
   * - East
     - M4
     - 113
     - ``out_data[111:0]``, ``out_valid``
     - y = 32.65 to 86.08 in slot order, ``out_valid`` at 59.34
   * - North
     - M5
     - 79
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - x = 54.16 to 92.65, in that order from west to east
   * - South
     - M5
     - 32
     - ``scan_in[i]``, ``scan_out[i]``
     - x = 7.40 to 163.02, each pair 1 um apart under the strip of chain
       ``i``, chain 15 at 73.93 and 74.94
   * - South
     - M5
     - 3
     - ``scan_clk``, ``scan_mode``, ``scan_en``
     - x = 46.96, 47.96 and 48.97

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on M9 only: straps 1.6 um wide running north to
south from y = 2.151 to 116.649 um. Each net has a strap every 10.8 um, and
the two nets alternate every 5.4 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centres (um)
   * - ``VDD``
     - 15
     - x = 12.96 + 10.8 k, k = 0 to 14 (12.96 to 164.16)
   * - ``VSS``
     - 16
     - x = 7.56 + 10.8 k, k = 0 to 15 (7.56 to 169.56)

Static drops of the two levels add at the cells. Sign-off holds the block to
2% per rail with the supply ideal at every M9 strap, at TT (0.70 V) and the
170.4 mW of the stream, 134.3 mW of it in the banks (see "Power"). It finds
the drops below. They are estimates, since
the banks' power comes from their typical-only Liberty views and the
specification's per-bank figures.

.. list-table::
   :header-rows: 1

   * - Net
     - Drop in the block
     - Worst at
     - The top may lose
   * - ``VDD``
     - 1.76% (12.3 mV)
     - coefficient bank A of lane 0
     - 0.24% (1.7 mV)
   * - ``VSS``
     - 1.65% (11.5 mV)
     - coefficient bank B of lane 4
     - 0.35% (2.5 mV)

The last column is what is left of 2% (14.0 mV) between the top's bumps and
the block's straps, if the cells are to see no more than 2% from the bumps.
That is little for M9 alone, so the top should feed the straps over the
block's area, with bumps or pads on the straps themselves rather than at the
block's edge.

The column of residue banks carries the drop, and the rest of the core stays
under 0.5% away from the macros (``make drop-map`` gives the map as a table,
and ``doc/pictures/drop_map_vdd.png`` shows it for the layout of run
``signoff`` with the reset fix). On
the earlier layout the drops over the whole workload run were 1.75% and
1.64% (``runs/power_stream.rst``): each residue bank is clocked in every
cycle either way, and the stream's extra power falls on the accumulator banks
in the east columns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Function
   * - ``core_clk``
     - west, M4
     - 941.176 ps (1.0625 GHz)
     - data path, banks, coefficient unit, register decode
   * - ``reg_clk``
     - north, M5
     - 10 ns, asynchronous to ``core_clk``
     - register port
   * - ``scan_clk``
     - south, M5
     - 10 ns
     - every flip-flop in test mode

Each clock tree starts at a clock mux beside its port, which selects
``scan_clk`` while ``scan_mode`` is 1. The tree is built of SLVT buffers
behind a port buffer. The mean clock arrival of run ``signoff`` is given below
in two readings. Sign-off's is taken at the registers on port paths, with the
driver that the constraints put on the clock port. The views' is taken from
the clock pin at every register of the clock, without a driver. In the shift
mode the views count 8,289 registers, because OpenSTA leaves those behind the
clock gates unclocked there (see "The check").

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Sign-off of run ``signoff`` (ps)
     - Views of run ``signoff`` (ps)
   * - func
     - SS
     - ``core_clk``
     - 224.1
     - 213.3
   * - func
     - SS
     - ``reg_clk``
     - 119.9
     - 109.9
   * - func
     - TT
     - ``core_clk``
     - 170.7
     - 163.5
   * - func
     - TT
     - ``reg_clk``
     - 88.5
     - 82.1
   * - func
     - FF
     - ``core_clk``
     - 142.9
     - 137.3
   * - func
     - FF
     - ``reg_clk``
     - 71.5
     - 66.9
   * - shift
     - SS, TT, FF
     - ``scan_clk``
     - 249.5, 193.3, 163.3
     - 236.5 at SS, 156.5 at FF
   * - capture
     - SS, TT, FF
     - ``scan_clk``
     - 249.5, 193.3, 163.3
     - 238.8 at SS, 157.6 at FF

In the test modes both trees run on ``scan_clk``, and the ``reg_clk`` tree
reaches the register port about 105 ps early. At SS sign-off finds its
registers at 144.9 ps, against a mean of 249.5 ps over all port registers.

The earliest ``core_clk`` sinks are the clocks of the 16 coefficient banks,
which are scheduled early on purpose. The document "Clock offsets" lists each
scheduled sink with its planned and built offset. The clock tree check of
run ``signoff`` finds them planned 50 ps early and built 49.4 to 57.0 ps
ahead of the mean arrival at SS. Leaving the scheduled sinks aside, it
measures a skew of 28.0 ps among the other 10,582 sinks at SS, a mean of
237.2 ps and a latest sink of 258.7 ps, at the accumulator bank of adaptation
lane 0, behind that lane's clock gate.

The timing views carry the tree as the clock's path inside the block. The
top must time them with propagated clocks. With ideal clocks the views leave
the block's tree out, and its outputs then look early by the tree's delay,
some 213 ps at SS.

Port budgets
------------

The block was closed against the budgets below. Each counts from the clock
arrival at the register nearest the mean arrival on port paths, as described
under "The top's constraints".

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``in_*``
     - ``core_clk``
     - 0 to 330
     -
   * - ``out_*``
     - ``core_clk``
     -
     - 0 to 470
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 0 to 4000
     - 0 to 4000
   * - ``scan_in``, ``scan_out``, functional mode
     - the clock of the chain
     - 0 to 330
     - 0 to 470
   * - data inputs and every output, shift and capture modes
     - ``scan_clk``
     - 0 to 4000
     - 0 to 4000

The top's constraints of run ``signoff`` (``views/cardigan_seq_MODE_CORNER.sdc``)
give these budgets from the block's clock pin. The input delay runs from the
early arrival at the reference register to the budget plus the late arrival,
and the output delay from minus the early arrival to the budget less the late
arrival.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Clock and ports
     - Arrival, early to late (ps)
     - Input delay (ps)
     - Output delay (ps)
   * - func SS
     - ``core_clk``: ``in_*``, ``out_*``, chains 0 to 14
     - 193.58 to 229.76
     - 193.58 to 559.76
     - -193.58 to 240.24
   * - func SS
     - ``reg_clk``: chain 15
     - 100.54 to 119.61
     - 100.54 to 449.61
     - -100.54 to 350.39
   * - func SS
     - ``reg_clk``: register port
     - 100.54 to 119.61
     - 100.54 to 4119.61
     - -100.54 to 3880.39
   * - func TT
     - ``core_clk``: ``in_*``, ``out_*``, chains 0 to 14
     - 147.66 to 175.01
     - 147.66 to 505.01
     - -147.66 to 294.99
   * - func TT
     - ``reg_clk``: chain 15
     - 75.42 to 89.20
     - 75.42 to 419.20
     - -75.42 to 380.80
   * - func TT
     - ``reg_clk``: register port
     - 75.42 to 89.20
     - 75.42 to 4089.20
     - -75.42 to 3910.80
   * - func FF
     - ``core_clk``: ``in_*``, ``out_*``, chains 0 to 14
     - 124.54 to 146.73
     - 124.54 to 476.73
     - -124.54 to 323.27
   * - func FF
     - ``reg_clk``: chain 15
     - 61.63 to 72.74
     - 61.63 to 402.74
     - -61.63 to 397.26
   * - func FF
     - ``reg_clk``: register port
     - 61.63 to 72.74
     - 61.63 to 4072.74
     - -61.63 to 3927.26
   * - shift SS
     - ``scan_clk``: every port
     - 214.04 to 258.64
     - 214.04 to 4258.64
     - -214.04 to 3741.36
   * - shift FF
     - ``scan_clk``: every port
     - 142.34 to 173.11
     - 142.34 to 4173.11
     - -142.34 to 3826.89
   * - capture SS
     - ``scan_clk``: every port
     - 215.02 to 258.85
     - 215.02 to 4258.85
     - -215.02 to 3741.15
   * - capture FF
     - ``scan_clk``: every port
     - 141.48 to 171.36
     - 141.48 to 4171.36
     - -141.48 to 3828.64

As an example, take SS and count time from an edge of ``core_clk`` at the
block's clock pin. The sample that this edge launches into ``in_data`` may
change at the block's pin no earlier than 193.90 ps and must be stable by
562.95 ps, and the block captures it with the next edge.

The timing views hold the same paths as setup and hold checks at the inputs
and as clock-to-output arcs. The views check of run ``signoff`` reads the
clock-to-output of the functional views at 10 fF, earliest (early derate) to
latest (late derate), as

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``out_data``, ``out_valid``
     - 333 to 539
     - 240 to 391
     - 190 to 309
   * - ``scan_out`` of the ``core_clk`` chains
     - 318 to 446
     - 233 to 318
     - 186 to 249
   * - ``reg_ack``, ``reg_rdata``
     - 411 to 633
     - 283 to 431
     - 211 to 319
   * - ``scan_out[15]``, the ``reg_clk`` chain
     - 306 to 365
     - 222 to 259
     - 175 to 203

In the sign-off of run ``signoff`` the block's own worst setup slack is 30.2 ps
at SS and its worst hold slack 12.4 ps at FF, both in the functional mode. The
worst hold is at a scan input inside the block, and the register-port inputs
hold by 15.7 ps (``reg_wdata[9]``). ``scan_in[15]`` is timed against
``reg_clk`` and holds by 21.1 ps at FF. With the top's constraints the
functional FF view reads the hold of the register-port inputs as 12.3 ps (14.0
ps in flat timing) and of ``scan_in[15]`` as 19.8 ps (21.3 ps flat), so the top
must not let these inputs change before their budget's minimum. Hold inside a
block can read a few ps worse in flat timing of the top than in the block
alone, so the top should time the block flat once, from the netlist, the SPEF
files, the block's derates and the top's constraints.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each may be asserted at any
time, alone or with the other. Inside the block each reaches only the stages
of its own clock's reset synchronizer that it clears, and through them the
synchronizer's last stage, which asserts and releases the domain's reset on a
clock edge; ``reg_rst_n`` also reaches ``reg_ack`` and ``reg_rdata``, which
its second stage masks without a clock. The top therefore needs no timing
relation between a reset and either clock. The constraints bound each
input's paths into its synchronizer by one ``core_clk`` period and check no
removal or hold on them. What each reset clears is given in the interface
specification, section "Resets".

Scan
----

The block has full scan in 16 chains, stitched by location in the layout.
Chains 0 to 14 hold the flip-flops of ``core_clk`` and chain 15 those of the
register port on ``reg_clk``. The scan shift check of run ``signoff`` finds the
chains below, 10,639 flip-flops in all, and shifts each correctly. Every scan
flip-flop is an SDFH, whose only output is QN, so each stage inverts and a
chain of odd length returns its pattern inverted at ``scan_out``. The five
stages of the two reset synchronizers (two on ``core_clk``, three on
``reg_clk``) are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Pattern at ``scan_out``
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
     - ``core_clk``
     - 704
     - as shifted in
   * - 3, 7, 11, 14
     - ``core_clk``
     - 705
     - inverted
   * - 15
     - ``reg_clk``
     - 75
     - inverted

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` and ``reg_clk``, ``scan_clk`` held low
   * - shift
     - 1
     - 1
     - ``scan_clk`` through both tree roots, functional clocks held low
   * - capture
     - 1
     - 0
     - one ``scan_clk`` pulse

``scan_mode`` is static during a test. While ``scan_en`` is 1 every clock
gate is open and every bank's chip enable is blocked. The functional timing
views have no arcs at ``scan_mode``, ``scan_en`` and ``scan_clk``, and the
shift and capture views none at ``core_clk`` and ``reg_clk``.

A pattern takes 705 shift pulses to load, 7.05 us at the 10 ns ``scan_clk``.
The capture cycle is one ``scan_clk`` pulse with ``scan_en`` low between two
shifts. The tester holds ``core_clk`` and ``reg_clk`` low and both resets
high, and changes ``scan_en`` only while ``scan_clk`` is low, at least half a
period before the next edge, since ``scan_en`` is not timed against
``scan_clk``. The capture pulse also reaches the banks with their functional
enables, so the patterns must either keep those low or model the banks. The
interface specification, section "Scan", gives the sequence. The scan capture
check of run ``signoff`` loads the chains, gives one capture pulse and
unloads, and all 10,639 chained flip-flops match a functional reference that
takes one pulse on ``core_clk`` and ``reg_clk`` together.

Power
-----

The block's power is given at TT. Sign-off of run ``signoff`` counts 170.4 mW
on the stream of the bench's workload test, 36.1 mW in the cells and 134.3 mW
in the 24 banks (122.8 mW over the whole run on the earlier layout). Sign-off
adds the specification's figure for each bank (1.2 mW per ``fakeram7_64x28``
and 2.5 mW per ``fakeregfile_64x64``, 39.2 mW for all 24, given in the
Cardigan-SEQ specification, section "Memories") to the bank's Liberty power, so
the banks' 134.3 mW holds 95.1 mW from their Liberty views and 39.2 mW from the
specification.

``make power-modes`` on the earlier layout of run ``signoff``, at commit
9a589b7, simulated the routed netlist in four modes and reported each at TT
with the same two parts of the banks' power named apart. It was not run again
on the layout with the reset fix.

.. list-table::
   :header-rows: 1

   * - Mode
     - Condition
     - Cells (mW)
     - Banks, Liberty (mW)
     - Banks, specification (mW)
     - Total (mW)
   * - stream
     - the stream of the bench's workload test, 8 samples per cycle
     - 36.03
     - 94.57
     - 39.2
     - 169.80
   * - workload, whole run
     - the whole workload test, with its register writes and read-backs
     - 24.05
     - 59.34
     - 39.2
     - 122.59
   * - idle
     - both functional clocks running, only ``CORR_EN`` set, no valid input
     - 15.20
     - 48.83
     - 39.2
     - 103.23
   * - shift
     - 400 shift pulses at 10 ns on every chain, functional clocks low
     - 4.47
     - 11.71
     - 39.2
     - 55.38
   * - capture
     - the 10 ns tester cycle of the capture pulse
     - 5.49
     - 11.75
     - 39.2
     - 56.44

The capture cycle takes 172.4 pJ by the Liberty views alone. Every figure
that holds the banks is an estimate, since their Liberty views are typical
only and the specification's figure is a budget, which both sign-off and
``make power-modes`` add in every mode. The activity of both comes from
simulation without the delays of the logic, so glitch power is left out.

Four channels
-------------

A chip with four channels places four instances of the block. From the
sign-off of run ``signoff`` (area and stream) and ``make power-modes`` on its
earlier layout at commit 9a589b7 (each mode), with the specification's bank
figure in every power:

.. list-table::
   :header-rows: 1

   * - Figure
     - One block
     - Four blocks
   * - die area
     - 20,914 um2
     - 83,654 um2
   * - power on the stream, sign-off
     - 170.4 mW
     - 681.5 mW
   * - power on the stream, ``make power-modes``
     - 169.8 mW
     - 679.2 mW
   * - power over the whole workload run, ``make power-modes``
     - 122.6 mW
     - 490.4 mW
   * - power idle
     - 103.2 mW
     - 412.9 mW
   * - power in shift
     - 55.4 mW
     - 221.5 mW
   * - power in capture
     - 56.4 mW
     - 225.8 mW

Of each four-block power, 156.8 mW is the specification's bank figure.

What the top must do
--------------------

* Drive every input from a driver no weaker than ``BUFx4_ASAP7_75t_R``, the
  clocks too, and load each output with at most 10 fF.
* Bring ``core_clk`` to the west edge at y = 60.30 um, on M4, and
  ``reg_clk`` to the north edge. Time the block with propagated clocks and
  balance the top's tree against the arrivals in the top's constraints.
* Keep the register-port inputs and ``scan_in[15]`` from changing before the
  minimum of their budgets, where the hold margin is smallest.
* Keep M8 and M9 over the block free for the block's grid, and join the top's
  supply to the M9 straps with the drop budget above. Plan the supply for
  170.4 mW per block on the stream, 681.5 mW for four.
* Hold ``scan_mode`` and ``scan_en`` at 0 and ``scan_clk`` low in functional
  operation. In test, follow the sequence of the interface specification,
  section "Scan".
* Read each timing view in a corner of its own with the top's constraints of
  the same mode and corner, and the SPEF of that corner for flat runs, and
  leave the block out of the top's own derates.

The abstract blocks every metal layer over the block, so no signal of the top
crosses it.

Speed grade 1200
----------------

Speed grade 1200 is the level ``cardigan_seq_1200``: the same RTL, outline,
pins, macro places and supply pins as the released grade, with ``core_clk`` at
833.333 ps (1.2 GHz) for a converter at 9.6 GS/s. Its routed layout is run
``g1200``, built by ``make signoff`` with ``GRADE=cardigan_seq_1200`` in
``build/g1200/``. Its views stand in ``views/cardigan_seq_1200/`` under the
released names (abstract, a timing model and the top's constraints for each
mode and corner, commit 8ad2c1c), checked against flat timing of run
``g1200`` at most 0.56 ps better and 9.63 ps worse than the block's own
timing.

What the top does differently:

* Run ``core_clk`` at 833.333 ps and read the views and constraints of
  ``views/cardigan_seq_1200/``. The top's constraints bound the crossings and
  the reset inputs' paths into their synchronizers by 833 ps in place of
  941 ps.
* Plan the supply for 186.9 mW per block on the stream (sign-off of run
  ``g1200``), 747.8 mW for four. The drop there is 0.95% on ``VDD``, at the
  accumulator bank of lane 3, and 0.92% on ``VSS``.
* Nothing else changes at the top: pins, footprint, port budgets, drivers and
  loads, the supply pins on M9 and the test sequence are those of the released
  grade. Inside the block the M6 and M7 straps stand twice as dense, which the
  abstract, blocking every layer, does not show.

The mean clock arrivals of run ``g1200``, as the views read them from the
clock pin at every register of the clock (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - TT
     - FF
   * - func
     - ``core_clk``
     - 223.0
     - 170.8
     - 143.0
   * - func
     - ``reg_clk``
     - 111.4
     - 82.9
     - 67.5
   * - shift
     - ``scan_clk``
     - 256.0
     -
     - 170.4
   * - capture
     - ``scan_clk``
     - 257.7
     -
     - 171.2

Sign-off of run ``g1200`` reads the mean arrival at the registers on port
paths, with the driver of the clock port: ``core_clk`` 231.9, 176.8 and
147.5 ps at SS, TT and FF, ``reg_clk`` 119.7, 88.2 and 71.4 ps, and
``scan_clk`` 267.3, 208.3 and 176.3 ps in both test modes. The clock tree
and offset checks of the same layout find the 16 coefficient banks built 44.6
to 49.9 ps ahead of the mean at SS and 26.1 to 31.8 ps at FF, a skew of
26.4 ps among the other sinks, a mean of 245.9 ps and a latest sink of
266.4 ps at SS, at the accumulator bank of adaptation lane 6, behind that
lane's clock gate.

The port budgets were closed as in the table of "Port budgets", from the
grade's mean arrivals. Power per mode at TT, from ``make power-modes
GRADE=cardigan_seq_1200`` on the earlier layout of run ``g1200`` at commit
9a589b7, which was not run again, with ``core_clk`` at 833.333 ps in the
workload and idle simulations:

.. list-table::
   :header-rows: 1

   * - Mode
     - Cells (mW)
     - Banks, Liberty (mW)
     - Banks, specification (mW)
     - Total (mW)
     - Four blocks (mW)
   * - stream
     - 40.92
     - 106.43
     - 39.2
     - 186.55
     - 746.2
   * - workload, whole run
     - 27.00
     - 65.64
     - 39.2
     - 131.84
     - 527.4
   * - idle
     - 17.37
     - 54.76
     - 39.2
     - 111.33
     - 445.3
   * - shift
     - 4.55
     - 11.71
     - 39.2
     - 55.46
     - 221.8
   * - capture
     - 5.59
     - 11.76
     - 39.2
     - 56.55
     - 226.2

The shift and capture figures run on the tester clock alone and equal those
of an older run on the same layout, whose idle simulation ran ``core_clk`` at
the released period (103.42 mW). The capture cycle takes 173.5 pJ by the
Liberty views alone. Four blocks take 83,654 um2, as for the released grade.

Not covered
-----------

The views hold no power, and no figure for the reset pins. The banks'
Liberty views are typical only, so every path through a bank is an estimate
at SS and FF. The IR drop and power figures rest on the banks' Liberty power,
the specification's per-bank figures and activity without glitches. The
abstract blocks the whole block, so the top cannot route over it even where
the block leaves tracks free. The spoiled-copy test of the views check was not
run on the views with the reset fix. On the earlier layout of run ``g1200`` it
failed on each of its eight spoiled copies (``make views-check-bad
GRADE=cardigan_seq_1200``).

ECO 1: coefficient bank clock gates
-----------------------------------

Release 1.3 hands off both grades with ECO 1, the levels ``cardigan_seq_eco1``
and ``cardigan_seq_1200_eco1``. Each coefficient bank now has its own clock
gate, enabled by the bank's chip enable, so a bank is clocked only when it is
accessed. The routed layouts are runs ``signoff_eco1`` (``build/eco1/``) and
``g1200_eco1`` (``build/g1200/eco1/``), each built by ``make signoff`` from its
grade's signed-off layout, and their views stand in
``views/cardigan_seq_eco1/`` and ``views/cardigan_seq_1200_eco1/`` under the
released names (commits 8f2ccbc and d4f7d25). The views check found them at
most 0.48 ps better and 7.69 ps worse than the block's flat timing (0.56 and
9.62 ps in grade 1200). A part that carries ECO 1 reads those views; the
grades' own layouts and views stay as released.

What the top sees:

* The footprint, pins, pin order, supply pins, port budgets, drivers, loads
  and the test sequence are those of the grade. The top's constraints are
  unchanged but for the mean clock arrivals they carry.
* The stage that inserts the gates moves the bank clock branch up the tree,
  so that the banks keep the arrivals that the grade built. In run
  ``signoff_eco1`` a new buffer on the clock mux's net feeds the branch, and
  the mean ``core_clk`` arrival at the registers moves 0.1 to 0.5 ps later
  than the grade's, ``scan_clk`` 0.1 to 0.4 ps. In run ``g1200_eco1`` the
  branch root hangs on the root buffer's net, which takes that load, and the
  mean ``core_clk`` arrival moves 1.6 to 1.8 ps later, ``scan_clk`` 1.7 to
  1.8 ps, every register of the domain together. ``reg_clk`` moves by less
  than 0.1 ps.
* The supply can be planned for far less power, as below.

Mean clock arrivals at the registers as the views read them (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - ``core_clk`` SS / TT / FF
     - ``reg_clk`` SS / TT / FF
     - ``scan_clk`` shift SS / FF
     - ``scan_clk`` capture SS / FF
   * - ``cardigan_seq_eco1``
     - 213.7 / 163.7 / 137.5
     - 109.9 / 82.1 / 66.9
     - 236.8 / 156.5
     - 239.2 / 157.7
   * - ``cardigan_seq_1200_eco1``
     - 224.8 / 172.4 / 144.7
     - 111.4 / 82.9 / 67.5
     - 257.8 / 172.1
     - 259.5 / 173.0

Power per mode at TT, from ``make ECO=eco1 power-modes`` on the layout of
each ECO level with the reset fix (runs ``signoff_eco1`` and ``g1200_eco1`` of
the stage of commit 33540c8; the banks' Liberty power and the specification's
39.2 mW a block included, so every figure is an estimate):

.. list-table::
   :header-rows: 1

   * - Mode
     - ``cardigan_seq_eco1`` (mW)
     - Four blocks (mW)
     - ``cardigan_seq_1200_eco1`` (mW)
     - Four blocks (mW)
   * - stream
     - 146.68
     - 586.7
     - 160.38
     - 641.5
   * - workload, whole run
     - 81.83
     - 327.3
     - 85.11
     - 340.4
   * - idle
     - 57.24
     - 229.0
     - 59.20
     - 236.8
   * - shift
     - 51.06
     - 204.2
     - 51.10
     - 204.4
   * - capture
     - 54.53
     - 218.1
     - 54.87
     - 219.5

An idle chip of four blocks takes 229.0 mW, and a streaming one 586.7 mW (236.8
and 641.5 mW at 1.2 GHz). Against the grades' power per mode, which was
measured on their earlier layouts only (412.9 and 679.2 mW for four blocks,
445.3 and 746.2 mW at 1.2 GHz), that is 183.9 and 92.5 mW less (208.5 and 104.7
mW). The sign-offs of runs ``signoff_eco1`` and ``g1200_eco1`` count 147.3 and
161.0 mW a block on the stream. The drop on the stream is 1.69% on ``VDD`` and
1.63% on ``VSS``, at the B residue banks of lanes 0 and 4 (0.95% and 0.90% at
1.2 GHz, at the accumulator bank of lane 3 and lane 4's residue bank B). With
the other set active the drop stays within the grade's stream drop, in which
every bank is clocked, on the same grid and placement: plan the top's budget
from the grade's figures. The record ``runs/eco1.rst`` gives how the ECO was
made and what it changed.

The sign-offs of runs ``signoff_eco1`` and ``g1200_eco1`` ended in SIGNOFF
PASS, with hold at FF +12.4 and +11.3 ps and setup at SS +30.2 and +29.8 ps.
The banks are built -40 to -44 ps at SS in the released grade and -45 to
-52 ps in grade 1200 (offset tables ``doc/offset_table_eco1.rst`` and
``doc/offset_table_1200_eco1.rst``), and no hold buffer stands before a
bank.

Compact derivative
------------------

Release 1.5 adds the compact derivative ``cardigan_seq_compact``, for a chip
that wants ECO 1's function in a smaller footprint. It is the same function
as ``cardigan_seq_eco1``, synthesized from ECO 1's patched RTL and laid out
anew, at 1.0625 GHz with the released grade's constraints, port budgets,
drivers, loads and test sequence. The routed layout is run ``compact``
(``build/compact/``), built by ``make signoff``, and its views stand in
``views/cardigan_seq_compact/`` under the released names. The views check
of run ``compact`` with the reset fix found them at most 0.70 ps better and
7.14 ps worse than the block's flat timing. The document "Compact derivative
floorplan" gives every macro, pin and spare cluster.

What the top changes against the released block:

* The footprint is 156.60 by 105.84 um (16,574.5 um2) in place of 176.04 by
  118.80 um. Four blocks give back 17,356 um2.
* The pins keep their edges, layers and order, at new positions: ``in_data``
  at y = 3.66 to 102.20 um on the west edge, with the clock, reset, valid and
  phase at 52.04 to 53.82 um, ``out_data`` at y = 31.64 to 74.08 um and
  ``out_valid`` at 52.86 um on the east edge, the register port at x = 44.65
  to 74.94 um on the north edge, and the scan pairs at x = 6.73 to 144.59 um
  with ``scan_clk``, ``scan_mode`` and ``scan_en`` at 41.77 to 43.79 um on the
  south edge.
* The supply pins are M9 straps at the released pitch of 10.8 um, over a
  denser grid inside (M6 and M7 at 2.7 um).
* ``reg_clk`` arrives much later than in the released block, because its
  tree is delayed at the root to the core tree's arrival, which cuts the hold
  buffers that the test modes need. The top's constraints take the arrivals
  below.
* The base carries 48 clusters of spare cells (inverters, buffers, NAND2,
  NOR2, AOI, OAI, XOR2, a scan flip-flop and a clock gate, all with their
  inputs tied low), so that a later fix can be made in the metal layers.
  A spare flip-flop's clock pin is tied too and must be moved to a leaf net
  of the tree by such a fix.

Mean clock arrivals at the registers as the views read them (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - ``core_clk`` SS / TT / FF
     - ``reg_clk`` SS / TT / FF
     - ``scan_clk`` shift SS / FF
     - ``scan_clk`` capture SS / FF
   * - ``cardigan_seq_compact``
     - 209.6 / 160.1 / 134.1
     - 222.4 / 160.8 / 126.2
     - 235.5 / 154.7
     - 237.7 / 156.2

Power per mode at TT, from ``make GRADE=cardigan_seq_compact power-modes`` on
the layout of run ``compact`` with the reset fix (the banks' Liberty power and
the specification's power a block included, so every figure is an estimate;
the bounds are 148.37 mW on the stream, 58.91 mW idle and 103 mW over the
whole run):

.. list-table::
   :header-rows: 1

   * - Mode
     - ``cardigan_seq_compact`` (mW)
     - Four blocks (mW)
   * - stream
     - 146.72
     - 586.9
   * - workload, whole run
     - 81.91
     - 327.6
   * - idle
     - 57.34
     - 229.4
   * - shift
     - 51.08
     - 204.3
   * - capture
     - 55.34
     - 221.4

The sign-off of run ``compact`` counts 147.32 mW on the stream. The drop on
the stream is 1.10% on ``VDD``, at lane 0's residue bank B, and 1.05% on
``VSS``, at the clock buffer ``clkbuf_4_7__f__013241_``. On the earlier
layout, with all 16 bank gates held open, which bounds the other set's column,
it was 1.15% and 1.40%.
The power density is about a quarter higher than the released block's, so
the top's bumps over the block should not be thinned. The record
``runs/compact.rst`` gives how the layout was closed.

ECO 2: output clamp and metal revision
--------------------------------------

Release 1.6 adds ``cardigan_seq_compact_eco2``, the compact derivative
changed in the metal layers alone. Its base layers are the derivative's, cell
for cell, and its ports, pins, footprint, supplies and clock tree are the
derivative's too. This section describes the build of commit 1e1689e
(release 1.7), whose base is the derivative's earlier layout, so every figure
of ``cardigan_seq_compact`` in it is of that layout. ECO 2 does not carry the
reset fix, and its resets behave at the pins as in release 1.7.

Two things change for software and the east neighbour:

* ``ID`` reads 0x53455102. The low byte is the revision of the function that
  software sees, 2 here against the derivative's 1, and base revision B reads
  the same.
* No output slot carries -8192. A slot whose output register holds -8192
  leaves the block as -8191, so the down-converter can negate every sample.
  The registers, the carry and every later block keep their values, so the
  clamp shows at the pins alone.

The clamp is logic between the output registers and the pins, built from the
base's spare cells, so the outputs' clock-to-output moves. From the views at
a 20 ps clock edge and 10 fF (ps):

.. list-table::
   :header-rows: 1

   * - Pins
     - ``cardigan_seq_compact`` SS / FF
     - ``cardigan_seq_compact_eco2`` SS / FF
   * - ``out_data[14k]``, the clamped bit of each slot
     - 421 to 440 / 239 to 249
     - 643 to 791 / 344 to 415
   * - the other 104 ``out_data`` pins
     - 418 to 445 / 238 to 251
     - 450 to 566 / 255 to 300

Five of the clamped pins miss the block's output budget of 470 ps against
the mean clock arrival, by up to 61 ps at SS in flat timing
(``out_data[56]``); ``out_data[0]``, ``[84]`` and ``[98]`` meet it. The
level is not signed off for that reason, and the miss is on the pending list
with its cause. A top that takes this level must give the clamped pins that
time, in the east neighbour's input budget or by retiming its first stage.
Hold at the top only gains, since every output is later at FF. The views read
the clamped pins up to 34 ps later than flat timing in the functional mode
(39 ps in the test modes), so setup from the views is pessimistic there. At
hold the views read ``out_data[56]`` 28.4 ps (SS) and 13.8 ps (FF) earlier
than flat timing, pessimistic too, and the other seven clamped pins within
0.3 ps (``runs/eco2_views_arrivals.tsv``). The cause is the view writer's
timer, which reads the spares' tied input pairs as switching together.

What the top changes: it reads ``views/cardigan_seq_compact_eco2/`` in place
of the derivative's views, and allows for the clamped pins' later arrival
above. The abstract holds the same pins and shapes as the derivative's.
Mean clock arrivals, reset, scan and the register port are unchanged, and so
are the power figures within 0.2 mW (147.42 mW on the stream at sign-off) and
the drop (1.09% ``VDD``, 1.29% ``VSS``). The record ``runs/eco2.rst`` gives
the mapping, the three attempts and the base-layer change that would close
the miss.

Base revision B of the compact derivative
-----------------------------------------

Release 1.7 adds ``cardigan_seq_compact_b``, which replaces ECO 2 for the
next chip. It carries ECO 2's function in a new base: no output slot carries
-8192, and ``ID`` reads 0x53455102, whose low byte gives the revision of the
function that software sees, as on ECO 2. Software needs no new case. The
clamp is ordinary logic of the netlist, placed beside the output registers,
so the level meets the output budget that ECO 2 missed.

The footprint, pins, pin order and layers, blockages and supplies are the
derivative's: the abstract equals ``views/cardigan_seq_compact/`` but for
its header line (``make GRADE=cardigan_seq_compact_b abstract-check``). The
level is placed, its tree built and its chains stitched anew, so a top that
takes it reads again:

* the views in ``views/cardigan_seq_compact_b/`` (timing views and the
  top's constraints),
* the GDS of layout run ``compact_b``,
* the offset table ``doc/offset_table_compact_b.rst``, whose bank and gate
  offsets are built about 15 ps later than the derivative's and whose mean
  arrivals are within 1 ps of them,
* the scan chain order, which the chains' stitch by location sets again
  (16 chains of the same lengths; the patterns must be generated on this
  level's netlist).

Clock-to-output of ``out_data`` from the views at a 20 ps clock edge and
10 fF (ps), read by ``scripts/clock_to_output.py`` from the views of runs
``compact`` and ``compact_b`` with the reset fix and from ECO 2's views of
commit 1e1689e:

.. list-table::
   :header-rows: 1

   * - Pins
     - ``cardigan_seq_compact`` SS / FF
     - ``cardigan_seq_compact_eco2`` SS / FF
     - ``cardigan_seq_compact_b`` SS / FF
   * - ``out_data[14k]``, the clamped bit of each slot
     - 502 to 528 / 299 to 314
     - 643 to 791 / 344 to 415
     - 535 to 582 / 295 to 347
   * - the other 104 ``out_data`` pins
     - 499 to 533 / 297 to 315
     - 450 to 566 / 255 to 300
     - 455 to 583 / 270 to 348

ECO 2's column is of its build at commit 1e1689e, on the derivative's earlier
layout and without the reset fix. On the layouts with the reset fix the
clamped pins are 13 to 75 ps later at SS than the derivative's (52 ps on
average). The sign-off of run
``compact_b`` finds every output within the block's output budget of 470 ps
against the mean clock arrival, the clamped pins by +100.6 to +146.1 ps at
SS and the other pins by +99.6 ps or more (``out_data[83]``, from the core
reset synchronizer). Hold at the top gains at the clamped pins, but not at
every other pin: revision B's earliest arc at FF at ``out_data[84]`` comes
4.0 ps (rise) and 7.5 ps (fall) before the derivative's (the first entry of
each table in the two levels' ``func`` views at FF), so a top that takes
revision B in place of the derivative times hold at its outputs again. The
views read ``reg_req``'s hold in the test modes up to 11.1 ps below flat
timing, which is pessimistic and on the pending list with its cause, and
every other port within the views check's limits.

The mean ``core_clk`` arrival at the registers is 232.8 ps at SS and 138.6 ps
at FF, the insertion 256 ps. Power is 147.27 mW on the stream at the sign-off
of run ``compact_b``, and the drop 1.09% on ``VDD`` and 1.44% on ``VSS``, the
latter at ``g_lane[7].u_residue.capture_b[22]``. Reset, the register port and
the scan protocol are the derivative's. The record ``runs/compact_b.rst`` gives
the runs, and the document "Compact derivative floorplan, base revision B" the
spare clusters that a later metal-only change of this base can use: two whole
clusters within 10 um of each output slot, one of each input slot and two of
the read data register.