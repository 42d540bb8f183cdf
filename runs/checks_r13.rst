Own checks on layout run r13
============================

Run r13 is the first routed layout that the project's own checks read in
full: a clock tree built from the root muxes, the coefficient banks on an
early branch as the offset table schedules, hold repair at FF and a detailed
route. All four checks pass on its final DEF, and each fails on its bad input.

.. code-block:: sh

   DEF=build/layout/results/asap7/cardigan_seq/r13/6_final.def
   CHECK_DEF=$DEF openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl
   CHECK_DEF=$DEF CHECK_PARASITICS=build/checks/clock_tree.spef openroad -exit -no_init -threads 4 scripts/offset_table.tcl
   CHECK_DEF=$DEF CHECK_REPAIR_LOGS='build/layout/logs/asap7/cardigan_seq/r13/*.log' openroad -exit -no_init -threads 4 scripts/check_cells.tcl
   python3 tools/scan_shift.py --def $DEF

.. code-block:: text

   CHECK clock_tree PASS insertion 251/350 ps skew 31/80 ps offsets 16 latest unscheduled 251 ps (plan 230)
   CHECK offset_table PASS scheduled 16 misses 0 clocks propagated
   CHECK cells PASS hold 2.36/10% (2290 buffers) slvt 0.97/32% utilization 58.44% (lane 59.34%, coefficient 50.01%, history 62.00%)
   CHECK scan_shift PASS chains 16/16 flops 10639/10639 shifts 961 wrong bits 0 renamed nets 1

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - r13
   * - Insertion delay, latest of 10,598 sinks
     - 350 ps
     - 251 ps, at the write clock of the accumulator bank of lane 3
   * - Insertion delay, latest flip-flop
     -
     - 245 ps
   * - Skew among the 10,582 sinks without an offset
     - 80 ps
     - 31 ps (220 to 251 ps, mean 226 ps)
   * - Scheduled offsets, 16 coefficient bank clocks
     - 120 ps either way
     - planned -40 ps, built -31 to -33 ps
   * - Latest sink without an offset
     - 230 ps planned
     - 251 ps
   * - Hold buffers
     - 10% of the cell area
     - 2,290 cells, 190.8 um2, 2.36% of 8,088.8 um2
   * - SLVT cells
     - 32% of the cells
     - 496 of 51,148 (0.97%)
   * - Utilization, core
     -
     - 58.4%
   * - Utilization, lane, coefficient and history bands
     -
     - 59.3%, 50.0% and 62.0% (densities 59.3%, 55.6% and 60.4%)
   * - Scan chains
     - every chain shifts
     - 16 of 16, lengths 704, 705 and 75, 10,639 flip-flops

The timing checks read SS with the late derate of the functional constraints
and wires extracted from the route. The latest sinks are the write and read
clocks of the accumulator banks, which the flow hangs on the register tree
after it is built. They arrive 21 ps after the planned 230 ps, which still
leaves 99 ps under the insertion limit for any late offset. The 16 bank clocks
each give their read path 40 ps of setup slack (about 620 ps without the
offset and 660 ps with it, 652 ps as built). Those paths have room to spare;
the offset is there for the hold of the bank inputs.

The hold buffers carry the repair's names, ``hold`` and a serial number, on
BUFx2 (1,473) and BUFx4 (817), and their count equals the 1,479 and 811 that
the two repair steps report in their logs. The SLVT cells are the clock tree's
buffers and gates.

Fault runs on r13
-----------------

.. list-table::
   :header-rows: 1

   * - Check and fault
     - Result
   * - ``clock_tree``, ``CHECK_FAULT=slow_leaf``
     - FAIL, insertion 440 ps and skew 220 ps at ``g_lane[0].u_adapt.halted``
   * - ``offset_table``, ``CHECK_FAULT=wrong_sign``
     - FAIL, -62 ps with a 100 ps early capture clock against +38 ps without
   * - ``cells``, ``CHECK_FAULT=hold_flood`` and ``slvt_swap``
     - FAIL at 12.79% hold-buffer area and at 40.58% SLVT
   * - ``scan_shift``, ``--fault se_tied``
     - FAIL, 135 of 257 bits of chain 3 wrong
   * - ``scan_shift``, ``--fault cut_link``
     - FAIL, chain 9 breaks and 29 flip-flops are on no chain

With 4 threads the clock tree check took 85 s with its extraction, the offset
table 261 s on the SPEF that the first wrote, the cell check 11 s and the
scan shift 44 s.

Names that clash
----------------

Run r11 had a clock buffer and its output net both named
``bank_clock_012975_``. A SPEF node of that net reads as a pin of the buffer,
so the net lost its parasitics, both in the flow's own SPEF and in one written
by the extraction (58 and 122 nodes not found). The clock tree check stopped
on it instead of timing the bank clocks without wires. r13 names the buffer
apart, and both timing checks now rename such nets in their own session.

The tie net named ``scan_out[0]``, described in the record of run r10, is
still in r13. The scan check renames it before it writes its netlist.

Not checked
-----------

The clock tree is checked at SS alone, as its limits are set. The scan shift
runs without delays beyond a fixed 100 ps from clock to output on every
flip-flop, so it proves the chains' connections and the shift controls, not
their hold timing, which the sign-off timing of the shift mode covers.
