Whole sign-off in three modes from a clean checkout
===================================================

``make signoff`` ran on a fresh clone of commit 2606e8a with
``SIGNOFF_RECORD=1``. It rebuilt synthesis, every layout stage (layout run
``signoff``), the reference layout with every offset at 0 (run
``offsets_zero``) and the hand-off views, ran the whole sign-off (1,245 s)
and then the project's own checks: 9 passed, 0 failed. This is the first whole
run with the ``capture`` mode, the goal on die area, the committed views under
``[[rebuilt]]`` and the own checks' faults. The layout is byte for byte that
of run r18, since only the offset table's path column and the checks changed
after it.

::

   PASS  slack        63 of 63 items passed, 688 s
   PASS  clocks       18 of 18 items passed, 1081 s
   PASS  crossings    9 of 9 items passed, 259 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  drc          3 of 3 items passed, 962 s
   PASS  lvs          7 of 7 items passed, 278 s
   PASS  rebuilt      15 of 15 items passed, 3 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 156 s
   SIGNOFF PASS cardigan_seq: 29 passed; not applicable: lock, frozen, antenna, levels, record

   CHECK clock_tree PASS insertion 264/350 ps skew 35/80 ps offsets 16 latest unscheduled 264 ps (plan 230)
   CHECK offset_table PASS scheduled 16 misses 0 hold buffers 5/3257 (reference 173/3383)
   CHECK cells PASS hold 3.18/10% (3257 buffers) slvt 0.87/32% utilization 58.86% (lane 59.61%, coefficient 50.97%, history 62.24%)
   CHECK scan_shift PASS chains 16/16 flops 10639/10639 shifts 961 wrong bits 0 renamed nets 0
   CHECK scan_capture PASS compared 10639 wrong 0 masked 4 of 10643 cells, changed 4164, gates closed 5/10 holding 753, load wrong 0, seed 1
   CHECK views PASS run signoff pins 329 modes and corners 7 views against flat timing at most 0.33 ps better (limit 1) and 7.49 ps worse (limit 10)
   GATE CHECK PASS
   XCHECK PASS

The record was renewed from this run. The lock check has no locked folder
beside a fresh clone and reports not applicable there; it passes in the work
tree. The two faults marked for a release (the offset table's late bank and
the taller abstract) were not planted by this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of 67f610d (two modes)
     - This run (three modes)
   * - Setup slack, SS, ``func``
     - +34.2 ps
     - +19.3 ps
   * - Hold slack, FF, every mode
     - +13.0 ps
     - +12.6 ps
   * - Timed endpoints
     - 45,120
     - 67,696
   * - Exceptions
     - 14
     - 19
   * - Hold buffers
     - 3,253 (3.17%)
     - 3,257 (3.18%)
   * - Hold buffers in front of the coefficient banks
     - not counted
     - 5, against 173 with every offset at 0
   * - Power at the workload
     - 122.8 mW
     - 122.8 mW
   * - Static drop, VDD
     - 1.75%
     - 1.75%

Setup at SS lost 15 ps against the run of 67f610d because the repair after the
tree now also sees the capture mode and places its hold buffers differently;
the worst path moved from the history chain to the carry's fan-out into the
correction products. ``runs/worst_paths.rst`` lists the five worst paths of
each mode by class.
