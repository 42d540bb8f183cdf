Own checks on layout run r10
============================

Four checks of the project cover what sign-off does not measure: the
``core_clk`` tree, the scheduled clock offsets, the hold-buffer and SLVT
shares with the utilization by band, and a scan shift through every chain.
Each runs from the project root, prints one verdict line, writes its figures
to ``build/checks/NAME.json`` and its misses, as rows for the pending list, to
``build/checks/NAME.pending``. A check that cannot finish fails, and its result
file says so from the start of the run.

Run r10 is placed, with the chains stitched but no clock tree, no hold repair
and no routing, so the timing checks ran on wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures on r10
   * - ``clock_tree``
     - FAIL
     - 29,177 ps insertion and 11,680 ps skew over 10,599 sinks, because the
       root mux still drives every clock pin
   * - ``offset_table``
     - PASS
     - no scheduled offset, ideal clocks
   * - ``cells``
     - PASS
     - no hold buffer yet, no SLVT cell, utilization 57.2% (lane 57.8%,
       coefficient 49.4%, history 60.7%), density over the free area 57.8%,
       53.8% and 58.5%
   * - ``scan_shift``
     - PASS
     - 16 chains, 10,640 flip-flops, 961 shifts, no wrong bit

The densities equal those of the floorplan document, which takes the free
area of a band as its area less the macros with their halos.

The two timing checks were run as below. On a routed layout ``clock_tree``
extracts the wires itself and writes the SPEF that ``offset_table`` then reads.

.. code-block:: sh

   DEF=build/layout/results/asap7/cardigan_seq/r10/3_place.def
   CHECK_DEF=$DEF CHECK_PARASITICS=placement openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl
   CHECK_DEF=$DEF CHECK_PARASITICS=placement CHECK_TREE=0 openroad -exit -no_init -threads 4 scripts/offset_table.tcl
   CHECK_DEF=$DEF CHECK_UNROUTED=1 openroad -exit -no_init -threads 4 scripts/check_cells.tcl
   python3 tools/scan_shift.py --def $DEF

Fault runs
----------

Each check was seen to fail on a bad input. The fault is set by one variable
or option, and its result goes to ``NAME.fault.json``, so the real result
stays as it was.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Result
   * - ``clock_tree``
     - ``CHECK_FAULT=slow_leaf``: the leaf buffer of the first flip-flop is
       derated eightfold
     - skew from 23 to 277 ps on a trial tree (see below); on r10 the root
       mux takes the derate and the insertion grows from 29,177 to 52,905 ps
   * - ``offset_table``
     - ``CHECK_FAULT=wrong_sign``: the capture clock of the worst core_clk
       path is scheduled 100 ps early
     - PASS turns to FAIL, slack from +76 ps without the offset to -24 ps
       with it
   * - ``cells``
     - ``CHECK_FAULT=hold_flood``: hold-named buffers worth 12% of the cell
       area; ``CHECK_FAULT=slvt_swap``: two cells in five made SLVT
     - PASS turns to FAIL at 10.68% hold-buffer area, and at 40.0% SLVT
   * - ``scan_shift``
     - ``--fault se_tied``: the scan enable of the middle flip-flop of
       chain 3 is tied low
     - PASS turns to FAIL, all 258 compared bits of chain 3 wrong

.. code-block:: text

   offset_sign  -24 ps with the offset of u_history.g_slot[3].g_correction.lower[19]$_DFF_P_/CLK against 76 ps without, on u_history.g_slot[3].g_correction.lower[19]$_DFF_P_/D; the offset robs its path
   scan_chain_3  258 of 258 bits wrong at scan_out[3] behind 704 flip-flops, the first at shift 703; the chain does not shift

Missing inputs fail too: a missing DEF, table or floorplan script, a table
line that is not ``sink,offset_ps,path,reason``, an unknown fault and a placed
DEF given to the cell check without ``CHECK_UNROUTED=1`` each end in
``FAIL cannot run``.

Trial tree
----------

No run of the flow has a clock tree yet. To try the timing checks on one, a
tree with hold repair and a short detailed route was made outside the flow
from the placement of run r1, with clock wires estimated on M5. It is no
layout of the project and only served the checks.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Insertion (ps)
     - Skew (ps)
     - Sinks over 350 ps
   * - estimated from placement
     - 453
     - 90
     - 10,376
   * - extracted
     - 355
     - 23
     - 166

With extracted wires the latest sinks are the write clocks of the
accumulator banks, which the tree builder balanced apart from the flip-flops.
The cell check counted 399 hold buffers there (0.41% of the cell area), named
``hold`` and a serial number, as the hold repair names every cell that it
adds. The scan shift passed on the routed trial as well.

A net named like a port
-----------------------

The stitch leaves the register-transfer level's tie net of ``scan_out[0]``
with the name ``scan_out[0]``, still driving a flip-flop's D pin, while the
port is joined to the last flip-flop of chain 0. In Verilog written from the
DEF by ``write_verilog`` the tie cell then drives the port too:

.. code-block:: text

   TIELOx1_ASAP7_75t_L _092927_ (.L(scan_out[0]));
   assign scan_out[0] = _008557_;

Simulated that way, chain 0 read 131 of 258 bits wrong. The scan check renames
such nets before it writes its netlist and lists them in its result. Any other
netlist written from the layout with that command has the same short, so the
stitch should rename the net.

Not yet checked
---------------

Insertion delay, skew and offsets on a tree of the flow, with extracted
wires, wait for the first run with a clock tree. So do the hold-buffer share
of a routed block and the SLVT share, which the flow's clock buffers and gates
will raise. The offset table is empty, so no scheduled path has been timed on
the design. Utilization carries no limit in the cell check; the floorplan
check holds the bands to their density limit.
