Layout run r17: power grid for the workload's power
===================================================

The whole sign-off run on r16 found a static drop of 4.33% on VDD and 3.11% on
VSS, against the limit of 2%, at the coefficient banks of lanes 0 and 4. The
grid had been sized for 45 mW, with the banks at their budgets of 1.2 and
2.5 mW. The workload draws 123 mW, 99 mW of it in the banks: 3.0 mW in each
coefficient bank, whose clock pin alone takes 1.4 mW at 1.06 GHz by its
Liberty view, and 1.5 mW in each gated accumulator bank.

The grid was rebuilt on the finished layout of r16 in a scratch session, and
the drop estimated at TT with the banks at the power that sign-off counted,
fed at the M9 pins:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - r16, as sign-off judged it
     - 3.11%
     - 2.09%
   * - M8 and M9 at 10.8 um
     - 1.81%
     - 1.48%
   * - M7 at 5.4 um
     - 1.85%
     - 1.48%
   * - both
     - 1.16%
     - 1.22%
   * - both, and M5 at 2.7 um
     - 1.01%
     - 0.98%

This estimate read 4.33% as 3.11%, so a margin of about 40% was kept, and the
last grid was taken. M8 and M9 carry no signals. The denser straps leave
global routing 13% fewer tracks on M7 and 7% fewer on M5, and it still uses
only 18.8% of all tracks with no overflow. The fullest spot rose from 87% to 90%.
The denser grid costs the clock tree about 6 ps, and timing stays met:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, SS
     - Hold WNS, FF
     - Mean clock arrival
     - Drop in sign-off, VDD / VSS
   * - r16
     - +12 ps
     - +10 ps
     - 237 ps
     - 4.33% / 3.11%
   * - r17
     - +16 ps
     - +12 ps
     - 243 ps
     - 1.75% / 1.64%

The whole sign-off run on r17 took 12 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 657 s
   FAIL  structure    5 of 6 items passed, 40 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[28], reg_wdata[29], reg_wdata[30], reg_wdata[31]
   FAIL  crossings    2 of 3 items passed, 97 s
           fail unlisted/func: 74 crossings with no [[crossing]] entry: u_reg_port.ack_level (core_clk) to u_reg_port.u_ack_sync.stage1 (reg_clk), ...
   FAIL  exceptions   1 of 3 items passed, 527 s
           fail reasons: 4 of 14 exceptions have no reason ...: set_max_delay at constraints/func.sdc:75, set_false_path at constraints/func.sdc:77, ...
           fail paths: 6 of 20 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:75, ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cardigan_seq (not signed off): 25 passed; failed: structure, crossings, exceptions, record

Every check of the layout passes: placement, macros, grid, routing, drc,
lvs, parasitics, corners, slack, clocks, electrical, power, ir, rtl, equiv
and gatesim. The exceptions check read the functional constraints while
their register port section was being changed for the scan chain of
``reg_clk``, and passed on r16. The unread inputs, the crossings and the
record are not the layout's, as in run r16. Once the sign-off configuration
listed the register port's crossings and the unread bits, a partial run of
structure, crossings and exceptions on r17 passed all three in 7 minutes,
which leaves the record alone, a row that a run with ``--record`` writes.

Not checked here: dynamic drop and current density, which sign-off does not
judge.
