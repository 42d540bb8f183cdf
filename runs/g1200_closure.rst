Speed grade 1200: closure, runs g1200_r1 to g1200_r3 and g1200
==============================================================

Synthesis against 833.333 ps closed setup in the first routed run (see the
record of the grade's trial). The whole sign-off of that run, ``g1200_r1``,
then failed on the slew limit, on the testbench's ``resets`` run and, as a
side effect of editing the constraints while it ran, on the exceptions. Its
static drop passed, at 1.91%, 95% of the limit. This record follows those
findings to the signed-off layout, run ``g1200``.

Slew on a resistive net (g1200_r1, g1200_r2)
--------------------------------------------

Sign-off failed slew at SS on 15 pins, all loads of one net, worst 331.6 ps
against 320 ps:

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst _054101_/A1 0.3316 ns (at most 0.32)

The net, ``net263``, is a 29-pin net driven by ``rebuffer263`` (BUFx2, RVT), a
buffer that repair inserted for timing. It runs 75 um north to south on M4 to
M6 with 4.8 kohm of wire. The layout flow's own timer put 96 ps on the same
loads from its own parasitics, which carry the same resistance and
capacitance (4,766 ohm and 27.2 fF, against 4,836 ohm and 26.1 fF in
sign-off's extraction), and it put no slew at all on the driver's output. So
no margin in the flow's repair could see the net: run ``g1200_r2`` repeated
``g1200_r1`` with a 10% slew margin in the repair before routing, and the same
net still failed at 327.5 ps.

OpenROAD read the same layout with sign-off's figure (327.5 ps with the
default delay calculator, 310.6 ps at the driver), so OpenROAD stands in for
the router's timer at this one step. The flow now ends with a slew ECO on the
routed database (``make layout-eco``). OpenROAD extracts the final layout and
lists the drivers that leave a load over 90% of the limit, and each takes the
next faster threshold voltage, whose cell has the same footprint and pins, so
no wire moves. The router applies the swaps to its routed database, and the
final stage runs again. The released grade's layout has no such net, so the
ECO leaves it as it was.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - g1200_r1
     - g1200_r2
     - g1200_r2 with the ECO
   * - Worst slew at SS
     - 331.6 ps (15 pins over)
     - 327.5 ps (12 pins over)
     - passes
   * - Swaps
     - \-
     - \-
     - ``rebuffer263`` to BUFx2 LVT
   * - Setup at SS, hold at FF (func)
     - +27.5 ps, +11.5 ps
     - +17.0 ps, +12.5 ps
     - +17.0 ps, +12.5 ps

The 10% slew margin stays in the flow of the grade: it costs nothing, and it
keeps the repair's own reading of every other net further from the limit.

Static drop and the grid (g1200_r3)
-----------------------------------

The grade draws 131.8 mW at its workload (simulated at 833.333 ps), against
122.8 mW at the released grade, almost all of the difference in the cells and
the banks' Liberty part. Sign-off put the worst static drop of ``g1200_r2``
at 1.91% on VDD (13.4 mV) and 1.78% on VSS, at the pins of the residue banks.
Binned by 20 um, the drop stood at 9 to 13 mV over the two columns of residue
banks (x from 60 to 100 um) and at 1 to 3 mV everywhere else, so the whole
column sags under the banks' current rather than one spot.

Over the banks the signal layers are M5 to M7, and M5 already carries straps
at 1.08 um over every bank. The grade therefore halves the pitch of the M6 and
M7 straps of the core grid, from 5.4 um to 2.7 um, which doubles the paths
from M8 down to the banks' M5 straps. The track cost, from the global router's
reports: M6 loses 17% of its tracks (479,916 to 398,036) and M7 33% (427,953
to 285,645), while the routed demand stayed at 23.5% of M6 and fell from
12.2% to 8.2% of M7 as wires moved to M5 (11.9% to 14.4%). Global routing
still ended with no edge short of tracks in the final routes, and detailed
routing with no violation.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - g1200_r2 (M6, M7 at 5.4 um)
     - g1200_r3 (M6, M7 at 2.7 um)
   * - Drop, VDD
     - 1.91% (13.4 mV)
     - 0.93% (6.5 mV)
   * - Drop, VSS
     - 1.78%
     - 0.91%
   * - Power at the workload
     - 131.8 mW
     - 132.0 mW
   * - Setup at SS, hold at FF (func)
     - +17.0 ps, +12.5 ps
     - +21.3 ps, +7.2 ps
   * - Slew swaps in the ECO
     - 1
     - 2 (``rebuffer263``, ``_054013_``)

The released grade keeps its grid (1.75% at its own workload).

The testbench's resets run at 833 ps
------------------------------------

Sign-off's bench, coverage, mutants and netlist simulations of the grade fail
on one run, ``test=resets``, which stops Verilator:

.. code-block:: text

   %Error: verilated_timing.cpp:76: Encountered process that should've been
   resumed at an earlier simulation time. Missed a time slot?

The simulator of the project, given the same files, hangs the run until the
bench's watchdog at 400 us. The run failed at every other period that we
tried (0.833, 0.8333, 0.834, 0.9, 0.91 and 0.94 ns) and passed at
0.941176 ns. Tracing the test showed the cause in the
bench: its ``wait_core(n)`` waits for a quarter cycle after the n-th falling
edge of ``core_clk``, and with n = 0 the delay is negative whenever it is
called more than a quarter cycle after a falling edge. At 833.333 ps the test's
``core reset 0 cycles into a read`` step calls it at 13,270.313 ns, with a
delay of -0.415 ns. At 941.176 ps the same call lands before the quarter point
by chance. The RTL is not involved, and the testbench is locked, so the four
checks stand on the pending list of the grade with this cause. The change that
removes the miss belongs to the testbench: a wait of zero cycles that starts
past the quarter point should wait for the next one.

Hold buffers on the accumulator inputs
--------------------------------------

The cell check counts the hold buffers by the pins that their chains end at.
In front of the accumulator banks of the adaptation lanes it finds 878 of the
grade's 3,351 hold buffers (run ``g1200``), against 809 of 3,257 in the
released layout (run ``signoff``). They pad the banks' address, enable and
write-data pins. The read-add-write itself ends at the lanes' ``write_data``
registers, and that class keeps +62.9 ps of setup at SS, so no hold buffer sits
on a failing setup path and the plan's rule of keeping such repair on the
short branch had nothing to act on.

Run g1200
---------

Run ``g1200`` is the flow of ``g1200_r3`` rebuilt from the committed files: its
routed DEF is byte for byte that of ``g1200_r3``. Its whole sign-off
(``signoff run signoff/cardigan_seq_1200.toml --record``, commit 17755d7) ended
OPEN: 26 checks passed, 10 of 10 faults were caught, and bench, coverage,
mutants and gatesim are open on the pending rows of the testbench's resets
run alone. The own checks passed on the same layout:

.. code-block:: text

   CHECK clock_tree PASS insertion 266/350 ps skew 32/80 ps offsets 16 latest unscheduled 266 ps (plan 230)
   CHECK offset_table PASS scheduled 16 misses 0 hold buffers 13/3351 (reference 164/3415)
   CHECK cells PASS hold 3.22/10% (3351 buffers) slvt 0.79/20% utilization 59.35%
   hold buffers by path: shift 1144 (1.03%), capture 110 (0.11%), functional 2086 (2.07%), shared 11 (0.01%)
   CHECK scan_shift PASS chains 16/16 flops 10639/10639 shifts 961 wrong bits 0
   CHECK scan_capture PASS compared 10639 wrong 0 masked 4 of 10643 cells
   CHECK views PASS run g1200 ... at most 0.40 ps better (limit 1) and 9.04 ps worse (limit 10)

and the floorplan check (``make layout-check``) passed every item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``signoff`` (released grade)
     - Run ``g1200``
   * - Setup at SS: func, shift and capture
     - +19.3 ps, +835.9 ps
     - +21.3 ps, +709.8 ps
   * - Hold at FF: func, shift and capture
     - +12.6 ps, +12.8 ps
     - +7.2 ps, +12.2 ps
   * - Insertion delay, skew (SS)
     - 263.9 ps, 34.7 ps
     - 266.2 ps, 32.0 ps
   * - Bank offsets built at SS, at FF
     - -42 to -44 ps, -25 to -26 ps
     - -40 to -43 ps, -24 to -26 ps
   * - Hold buffers (share of cell area)
     - 3,257 (3.18%)
     - 3,351 (3.22%)
   * - of them on shift paths, capture paths
     - 1,023 (0.95%), 163 (0.17%)
     - 1,144 (1.03%), 110 (0.11%)
   * - SLVT, LVT share of cells
     - 0.87%, see the cell check
     - 0.79%, see the cell check
   * - Static drop, VDD and VSS
     - 1.75%, 1.64%
     - 0.93%, 0.91%
   * - Power at the workload
     - 122.8 mW
     - 132.0 mW
   * - Cells placed, utilization
     - 52,266, 58.9%
     - 53,709, 59.4%

The worst paths by class at SS:

.. list-table:: Layout run g1200, whole sign-off: 0 of 22481 endpoints fail, WNS +21.3 ps, TNS 0.00 ns
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - TNS (ns)
     - WNS (ps)
     - Worst path
   * - history chain
     - 2779
     - 0
     - 0.00
     - +21.3
     - ``u_history.g_slot[3].g_correction.product[8]$_DFF_P_/QN`` to ``u_history.g_slot[3].g_correction.upper[19]$_DFF_P_/D``
   * - residue lane
     - 2885
     - 0
     - 0.00
     - +29.6
     - ``g_lane[1].u_residue.pole_digits_5[15]$_DFF_P_/QN`` to ``g_lane[1].u_residue.loop_sum[13]$_SDFFE_PP0P_/D``
   * - residue loop
     - 250
     - 0
     - 0.00
     - +33.9
     - ``g_lane[1].u_residue.loop_sum[3]$_SDFFE_PP0P_/QN`` to ``g_lane[1].u_residue.residue[11]$_SDFFE_PP0P_/D``
   * - carry loop
     - 50
     - 0
     - 0.00
     - +38.6
     - ``u_history.lookahead_factor[2]$_DFF_P_/QN`` to ``u_history.carry_lower[19]$_DFF_P_/D``
   * - history inversion
     - 460
     - 0
     - 0.00
     - +43.5
     - ``u_history.valid_line[16]$_SDFF_PP0_/QN`` to ``u_history.sum_upper[20]$_DFF_P_/D``
   * - coefficient unit
     - 809
     - 0
     - 0.00
     - +46.5
     - ``u_coef_unit.last[9]$_SDFFE_PP0P_/QN`` to ``u_coef_unit.part_high[14]$_DFFE_PP_/D``
   * - carry to corrections
     - 83
     - 0
     - 0.00
     - +47.7
     - ``u_history.carry[0]$_SDFFE_PP0P_/QN`` to ``u_history.g_slot[6].g_correction.lower[16]$_DFF_P_/D``
   * - register port
     - 165
     - 0
     - 0.00
     - +59.4
     - ``u_reg_port.cmd_addr[7]$_DFFE_PP_/QN`` to ``u_regs.acc_count[4]$_SDFFE_PP0P_/D``
   * - adaptation read-modify-write
     - 915
     - 0
     - 0.00
     - +62.9
     - ``g_lane[6].u_adapt.done_valid$_SDFF_PP0_/QN`` to ``g_lane[6].u_adapt.write_data[9]$_DFF_P_/D``
   * - bank read
     - 628
     - 0
     - 0.00
     - +70.6
     - ``g_lane[1].u_adapt.u_bank.u_macro/rdata_out[0]`` to ``g_lane[1].u_adapt.write_data[9]$_DFF_P_/D``
   * - input stage
     - 418
     - 0
     - 0.00
     - +101.3
     - ``u_input_stage.block_count[1]$_SDFFE_PP0P_/QN`` to ``u_input_stage.block_count[31]$_SDFFE_PP0P_/D``
   * - bank input
     - 1200
     - 0
     - 0.00
     - +130.4
     - ``u_reg_port.cmd_wdata[1]$_DFFE_PP_/QN`` to ``g_lane[3].u_adapt.u_bank.u_macro/raddr_in[1]``
   * - reset distribution
     - 894
     - 0
     - 0.00
     - +137.1
     - ``u_core_reset_sync.rst_n$_DFF_PN0_/QN`` to ``g_lane[3].u_residue.loop_carry[26]$_SDFFE_PP0P_/D``
   * - scan
     - 10639
     - 0
     - 0.00
     - +168.7
     - ``scan_in[4]`` to ``g_lane[0].u_residue.prev_neg_pipe[3]$_DFF_P_/SI``
   * - port
     - 138
     - 0
     - 0.00
     - +181.0
     - ``in_data[5]`` to ``u_input_stage.port_data[5]$_DFF_P_/D``
   * - clock gate enable
     - 10
     - 0
     - 0.00
     - +202.7
     - ``u_core_reset_sync.rst_n$_DFF_PN0_/QN`` to ``g_lane[4].u_adapt.u_gate.u_icg/ENA``
   * - adaptation lane
     - 85
     - 0
     - 0.00
     - +347.5
     - ``u_regs.ctrl_adapt_run[0]$_SDFFE_PP0P_/QN`` to ``g_lane[0].u_adapt.add_valid$_SDFF_PP0_/D``
   * - crossing
     - 73
     - 0
     - 0.00
     - +384.2
     - ``u_reg_port.hold_wdata[0]$_DFFE_PP_/QN`` to ``u_reg_port.cmd_wdata[0]$_DFFE_PP_/D``

The worst setup paths now run from the product registers of the history
chain's corrections into their upper sums (``runs/worst_paths_1200.rst``). The
worst hold at FF, +7.2 ps, is the port path from ``scan_in[15]`` to the first
flip-flop of the register port's chain, which the functional mode times with
the 0 ps minimum of the sample ports' budget; the register port's own inputs
follow at +12.0 ps. Repair keeps a margin of 10 ps at its own reading, which
sign-off's extraction shaved to 7.2 ps on this one path.

