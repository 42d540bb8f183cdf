Cardigan-SEQ integration
========================

Cardigan-SEQ goes to chip integration as a hardened block: a routed layout of
176.04 by 118.80 um with its pins on the die edge and its supplies on M9
straps. The top level places it as a macro, routes to its pins, feeds its
straps and times it through the views below. The figures come from layout
run ``signoff`` (the ``make signoff`` run on commit 67f610d) and from its
sign-off run, unless another run is named.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``cardigan_seq.gds``
     - the layout, cells and macros merged, top cell ``cardigan_seq``
   * - ``cardigan_seq.lef``
     - the abstract: size, signal pins, supply pins on M9, and every layer
       from M1 to M9 blocked over the whole block
   * - ``cardigan_seq.v``
     - the netlist as routed, scan chains stitched
   * - ``cardigan_seq_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the routed wires, by the platform's ASAP7 extraction rules
   * - ``cardigan_seq_SS.lib``, ``_TT``, ``_FF``
     - timing views of the functional mode, one for each corner
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints of the functional and the shift mode

The views are rebuilt from the run named in ``build/layout/final/run.txt``
with

.. code-block:: sh

   make views                  # build/views/, then the check
   make views VIEWS_RUN=r17    # the views of another routed run
   make views-check-bad        # the check on spoiled copies, which must fail

The timing views are written in one session per corner, with only that
corner's libraries loaded. With several corners in one session the fast view
takes the slow clock-to-output, which hides hold misses at the top. They are
written from the functional constraints without ``set_driving_cell``, since
the model would otherwise count the clock port's driving cell into every arc.
The constraints' derates are in the views: 5% on cells and wires, and 10% on
the banks, whose Liberty views are typical only. The top should therefore
leave the block's instance out of its own cell derate.

ASAP7's extraction rules hold a single process corner, so the three SPEF
files carry the same wires. They are named by corner so that each is read
beside the Liberty of that corner in a flat run.

The check that ends ``make views`` reads the views back as the top would:

* the abstract's size and every pin's direction, layer and shape against the
  final DEF, the supplies on M9 alone and all nine metal layers blocked,
* the GDS's single top cell and its extent against the die,
* the netlist linked on the kit's cells, with parasitics for every loaded net
  from each SPEF (162 carry-out pins of full adders drive no load and have no
  wire),
* each timing view in OpenROAD around a wrapper that instantiates the block,
  with every port of the DEF, and its clock-to-output at 10 fF inside one
  period, in the order SS, TT, FF, and the fast one under 90% of the slow one.

It passes on the ``signoff`` run and passed on r17. On spoiled copies (a taller abstract with a pin cut short,
a port taken off a view, a net taken out of the parasitics, the slow view in
place of the fast one) it fails with 13 misses.

Size and pins
-------------

The block is 176.04 by 118.80 um (20,914 um2). The core inside it is 171.72
by 114.48 um, 2.16 um from every edge, and holds 52,262 standard cells and 24
SRAM macros.

Every signal pin is a rectangle of 0.024 by 0.084 um on the die edge,
centred on a track. Samples come in from the west and leave to the east, the
register port sits on the north edge and the test ports on the south edge.
The positions below are the pins' centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - West
     - M4
     - ``in_data[95:0]``
     - y = 3.65 to 115.15, the 12 bits of sample ``k`` over lane stripe ``k``
   * - West
     - M4
     - ``core_rst_n``, ``in_valid``, ``in_phase``, ``core_clk``
     - y = 58.52, 59.10, 59.72 and 60.30
   * - East
     - M4
     - ``out_data[111:0]``, ``out_valid``
     - y = 32.65 to 86.08 in slot order, ``out_valid`` at 59.34
   * - North
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - x = 54.16 to 92.65, in that order from west to east
   * - South
     - M5
     - ``scan_in[i]``, ``scan_out[i]``
     - x = 7.40 to 163.02, each pair 1 um apart under the strip of chain ``i``
   * - South
     - M5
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
123 mW of the workload, 99 mW of it in the banks. The block's own drop is
1.75% on ``VDD`` (12.3 mV, at the coefficient bank A of lane 0) and 1.64% on
``VSS`` (11.5 mV, at bank B of lane 4). If the cells are to see no more
than 2% from the bumps, the top may lose at most 0.25% (1.7 mV) on ``VDD``
and 0.36% (2.5 mV) on ``VSS`` between its bumps and the block's straps. That
is little for M9 alone, so the top should feed the straps over the block's
area, with bumps or pads on the straps themselves rather than at the block's
edge. Run r16 had half as many straps and dropped 4.3%.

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
behind a port buffer. The insertion delay from the port to the clock pins of
the registers and banks, with the late derate, was measured in the sessions
that write the timing views:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean (ps)
     - ``core_clk`` earliest to latest (ps)
     - ``reg_clk`` mean (ps)
   * - SS
     - 236.1
     - 191.3 to 260.8
     - 125.4
   * - TT
     - 179.7
     - 145.1 to 198.6
     - 93.1
   * - FF
     - 150.4
     - 120.4 to 167.4
     - 75.8

The earliest ``core_clk`` sinks are the clocks of the 16 coefficient banks,
which are scheduled early on purpose. The document "Clock offsets" lists each
scheduled sink with its planned and built offset: planned 50 ps early and
built 41 to 44 ps ahead of the mean arrival. Leaving the scheduled sinks
aside, the clock tree check of the project measured a skew of 35 ps among the
other sinks at SS, a mean of 239 ps and a latest sink of 264 ps, at a register
behind the clock gate of adaptation lane 4.

The timing views carry the tree as the clock's path inside the block. The
top must time them with propagated clocks. With ideal clocks the views leave
the block's tree out, and its outputs then look early by the tree's delay,
some 250 ps at SS.

Port budgets
------------

The block was closed against the budgets below. Each counts from the mean
clock arrival at the registers on port paths. Sign-off measured that mean as
225.0, 170.8 and 142.7 ps for ``core_clk`` and 121.9, 89.8 and 72.7 ps for
``reg_clk`` at SS, TT and FF.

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
   * - data inputs and every output, shift mode
     - ``scan_clk``
     - 0 to 4000
     - 0 to 4000

As an example, take SS and count time from an edge of ``core_clk`` at the
block's port. The sample that this edge launches into ``in_data`` may change
at the block's pin no earlier than 225 ps and must be stable by 225 + 330 =
555 ps, and the block captures it with the next edge.

The timing views hold the same paths as setup and hold checks at the inputs
and as clock-to-output arcs. The clock-to-output at 10 fF, earliest (early
derate) to latest (late derate), is

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``out_data``, ``out_valid``
     - 347 to 409
     - 252 to 292
     - 201 to 229
   * - ``scan_out`` of the ``core_clk`` chains
     - 341 to 429
     - 248 to 303
     - 197 to 235
   * - ``reg_ack``, ``reg_rdata``
     - 436 to 717
     - 300 to 490
     - 223 to 366
   * - ``scan_out[15]``, the ``reg_clk`` chain
     - 383 to 402
     - 265 to 278
     - 200 to 210

In sign-off the block's own worst setup slack is 34 ps at SS and its worst
hold slack 13 ps at FF, with ``scan_in[15]`` and ``scan_out[15]`` timed
against ``reg_clk``. In r17, whose repair still saw them on ``core_clk``, the
hold of ``scan_in[15]`` was only 2 ps at FF, so the top must not let that
input change before its budget's minimum of 0 ps. Hold inside a block can read a few ps worse in
flat timing of the top than in the block alone, so the top should time the
block flat once, from the netlist, the SPEF files and ``func.sdc``.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each may be asserted at any
time, alone or with the other, and is released inside the block through a
two-stage reset synchronizer of its own clock, so the top needs no timing
relation between a reset and either clock. The constraints bound the spread
of each reset to the synchronizer flip-flops by one ``core_clk`` period and
check no removal. What each reset clears is given in the interface
specification, section "Resets".

Scan
----

The block has full scan in 16 chains, stitched by location in the layout.
Chains 0 to 14 hold the flip-flops of ``core_clk`` and chain 15 those of the
register port on ``reg_clk``. The chains hold 10,639 flip-flops: chains 0 to
14 are 704 or 705 long and chain 15 is 75 long (r13; the scan shift check of
the ``signoff`` run found the same total). Every scan flip-flop is an SDFH,
whose only output is QN, so each stage inverts: a chain of odd length returns
its pattern inverted at ``scan_out``. The two stages of each reset
synchronizer are on no chain.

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
gate is open and every bank's chip enable is blocked. The timing views cover
the functional mode only, in which ``scan_mode``, ``scan_en`` and
``scan_clk`` have no arcs. The test modes are timed flat, from the netlist
and the SPEF files with ``shift.sdc``.

What the top must do
--------------------

* Drive every input from a driver no weaker than ``BUFx4_ASAP7_75t_R``, the
  clocks too, and load each output with at most 10 fF.
* Bring ``core_clk`` to the west edge at y = 60.30 um, on M4, and
  ``reg_clk`` to the north edge. Time the block with propagated clocks and
  balance the top's tree against the block's mean arrival above.
* Keep M8 and M9 over the block free for the block's grid, and join the top's
  supply to the M9 straps with the drop budget above. The abstract blocks
  every metal layer over the block, so no signal of the top crosses it.
* Hold ``scan_mode`` and ``scan_en`` at 0 and ``scan_clk`` low in functional
  operation.
* Read each timing view in a corner of its own, with the SPEF of that corner
  for flat runs, and leave the block out of the top's own derates.

Not covered
-----------

The views hold no test-mode timing and no power. The banks' Liberty views
are typical only, so every path through a bank is an estimate at SS and FF.
The IR drop figure rests on the banks' Liberty power and the workload's
activity without glitches. The abstract blocks the whole block, so the top
cannot route over it even where the block leaves tracks free.
