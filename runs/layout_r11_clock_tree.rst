Layout run r11: clock tree, bank clocks and the first routed layout
===================================================================

Run r11 took the placed design of the netlist of 16:55 through the clock
tree, repair, global and detailed routing, filler cells and the GDS merge.
The tree was tried first on the placement of run r10, with the same netlist.

The stock tree from the root mux of ``core_clk`` came out far later than the
plan of 230 ps. The buffers' threshold and the place of the root mux decided
it, and the skew limit did not (20 ps gave 281 ps, 40 and 60 ps the same
tree). Mean and latest arrival at the flip-flops, SS, late derate, placement
estimates:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean
     - Latest
   * - RVT buffers
     - 388 ps
     - 390 ps
   * - LVT buffers
     - 290 ps
     - 308 ps
   * - SLVT buffers
     - 235 ps
     - 244 ps
   * - SLVT, root mux at its port
     - 225 ps
     - 233 ps

The flow now builds with SLVT buffers and lets the clock gates take SLVT.
Other logic stays off SLVT, and the flip-flops stay RVT.

The banks' clock pins were taken off before the tree and hung on it after.
Hanging each bank on the nearest net of the tree that came early enough, with
a buffer beside it, slowed the tree by 20 ps and left the banks anywhere from
80 ps early to 10 ps late, because their 25 fF pins and the long wires to
them load the upper levels. A branch of their own, from the output of the
root buffer and built by the tree builder, put the 16 coefficient banks 43 ps
early with 2 ps more on the flip-flops. The accumulator banks sit behind
their lanes' clock gates, which the tree builder places late (the gate's
output comes at about 210 ps). Copies of the gates on a branch of their own
brought these banks no earlier than 10 ps after the mean, so they hang on
their gates' nets with a buffer and no offset.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, SS
     - Hold WNS, FF
     - Hold buffers
     - Mean clock arrival
   * - Tree and repair (estimates)
     - +23 ps
     - +11 ps
     - 1,737
     - 237 ps
   * - Global route
     - +10 ps
     - +12 ps
     - 2,667
     - 244 ps
   * - Routed, extracted
     - +19 ps
     - +11 ps
     - 2,667
     - 223 ps

Global routing used 18.1% of the tracks with no overflow, and detailed
routing ended with no violation after five rounds. From the placed design to
the GDS took 2 minutes.

The first whole sign-off run on r11 took 11 minutes and failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 15 s
           error run: yosys exited with 1: .../layout/final.v:193750: ERROR: Cannot add cell `\bank_clock_012975_'
           because a signal with the same name was already created at .../layout/final.v:51095.7-51095.25!
   FAIL  electrical   12 of 13 items passed, 200 s
           fail port_buffers: 92 ports meet logic with no buffer or pad between: core_clk, reg_ack, reg_addr[0], reg_addr[1], reg_addr[2] and 87 more
   FAIL  parasitics   0 of 3 items passed, 203 s
           fail SS: 1 of 56458 loaded nets have no or partial parasitics (unrouted or open?): bank_clock_012975_
   FAIL  slack        38 of 42 items passed, 207 s
           fail hold/shift/FF: -0.048611 ns (at least 0), u_reg_port.req_level$_DFFE_PP_/QN to u_reg_port.u_req_sync.stage1$_DFF_P_/D; 40 of 22380 endpoints miss, by 1.329 ns in all
   ERROR power        0 of 1 items passed, 133 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,reg_ns=3.1, test=control,reg_ns=3.1, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cardigan_seq: run once with --record, and commit it

The branch's driver had the name of its net, which stopped every check that
reads the netlist (rtl, structure, crossings, equiv, gatesim) and left the
net without parasitics. The flow left the ports unbuffered. The shift mode's
hold was never repaired, since the flow timed the functional mode alone.
These three are the layout's and are mended in run r16. The power error came
from the configuration's workload name, which did not match the bench's runs
at the time and passes in later runs. The record has no row yet. Placement, grid, routing, macros, drc, lvs,
clocks, sdc, constrained, exceptions, bench, coverage and mutants passed.
