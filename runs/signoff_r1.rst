Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 67f610d with
``SIGNOFF_RECORD=1``. It rebuilt synthesis and every layout stage (layout run
``signoff``, under three minutes to GDS on 8 threads), ran the whole sign-off
(818 s) and then the project's own checks. This is the first run after the
functional constraints moved the register port's scan chain onto ``reg_clk``
and the configuration listed the register-port crossings, which were the
last failing items of layout run r17.

::

   PASS  slack        42 of 42 items passed, 200 s
   PASS  clocks       13 of 13 items passed, 591 s
   PASS  crossings    6 of 6 items passed, 165 s
   PASS  ir           2 of 2 items passed, 789 s
   PASS  drc          3 of 3 items passed, 735 s
   PASS  lvs          7 of 7 items passed, 204 s
   SIGNOFF PASS cardigan_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   CHECK clock_tree PASS insertion 264/350 ps skew 35/80 ps offsets 16 latest unscheduled 264 ps (plan 230)
   CHECK offset_table PASS scheduled 16 misses 0 clocks propagated
   CHECK cells PASS hold 3.17/10% (3253 buffers) slvt 0.97/32% utilization 58.85% (lane 59.60%, coefficient 50.96%, history 62.23%)
   CHECK scan_shift PASS chains 16/16 flops 10639/10639 shifts 961 wrong bits 0 renamed nets 0
   XCHECK PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (sign-off of 18:06)
     - This run
   * - Setup slack, SS, ``func``
     - +32.3 ps
     - +34.2 ps
   * - Hold slack, FF, ``func``
     - +12.2 ps
     - +13.0 ps
   * - Static drop, VDD
     - 1.75%
     - 1.75%
   * - Power at the workload
     - 123.0 mW
     - 122.8 mW
   * - Failing checks
     - structure, crossings, exceptions, record
     - none

The lock check reported not applicable in the clone, which had no folder of
locked files beside it; it passes in CI's function checks. The
record check wrote the 14 figures of ``runs/signoff.csv`` and compared none.
A second whole run on the same layout, at commit 4d30bc8 with those figures
committed, compared them and passed (``SIGNOFF PASS cardigan_seq: 28
passed``, record 16 of 16 items). The hand-off views were built from this
layout afterwards with ``make views VIEWS_RUN=signoff``, and their check
passed.
