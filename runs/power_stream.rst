Power and drop at the sustained workload, release 1.4
=====================================================

Cause
-----

Until release 1.3 every power figure of the project, and the static drop that
sign-off judges at that power, counted the workload run over its whole length.
That run writes 512 coefficient rows and 16 history coefficients over the
register port on the 10 ns ``reg_clk``, swaps, streams 12,000 core cycles
with valid in every cycle, halts and reads registers back. At 1.0625 GHz the
stream is 11,292 ns of the 49,700 ns that sign-off counted, so the released
122.8, 132.0, 82.1 and 85.4 mW, and the drop at that power, were those of a
block that streams less than a quarter of the time.

Window
------

The workload run now prints the start and the end of the window in which it
counts samples per cycle, at the moments when it opens and closes it:

.. code-block:: text

   FIGURE stream_from_ns 32152.323
   FIGURE stream_to_ns 43444.323
   FIGURE samples_per_cycle 8

The ``[power]`` table of the shared sign-off configuration names them as
``from_ns`` and ``to_ns``, so sign-off counts the stream at every level.
``make power-modes`` adds the stream as a mode of its own (row ``stream``)
over the same window and keeps the whole run as row ``func``. The simulator
counts activity from a given time to the end of a run, so the stream's
activity is the difference of two counts of one run, one from the window's
start and one from its end; all three runs of a level (the plain one that
reads the window, and the two counting ones) must pass and print the same
window.

.. list-table::
   :header-rows: 1

   * - Level
     - Run (ns)
     - Window (ns)
     - Stream (ns)
     - Sign-off ``workload_ns``
   * - ``cardigan_seq``, ``cardigan_seq_eco1``
     - 49,700.1
     - 32,152.3 to 43,444.3
     - 11,292.0 (12,000 cycles of 941 ps)
     - 11,292.0
   * - ``cardigan_seq_1200``, ``cardigan_seq_1200_eco1``
     - 48,300.1
     - 32,138.2 to 42,134.2
     - 9,996.0 (12,000 cycles of 833 ps)
     - 9,996.0

The gate-level runs of both sign-off and ``make power-modes`` printed the same
window as the testbench on the RTL.

Power and drop
--------------

Sign-off ran ``--only power,ir`` on the layouts of release 1.3 with the
window (commit 6ba2808, runs ``stream_LEVEL``), and ``--only power --record``
renewed the recorded power (commit 207826d). ``make power-modes`` ran on the
same layouts at commit 9a589b7. Whole-run figures are release 1.3's.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off, whole run
     - Sign-off, stream
     - ``power-modes``, ``func`` / ``stream``
     - Drop VDD / VSS, whole run
     - Drop VDD / VSS, stream
   * - ``cardigan_seq``
     - 122.79 mW
     - 170.42 mW
     - 122.59 / 169.80 mW
     - 1.750 / 1.638%
     - 1.757 / 1.648%
   * - ``cardigan_seq_1200``
     - 132.03 mW
     - 187.19 mW
     - 131.84 / 186.55 mW
     - 0.929 / 0.914%
     - 0.949 / 0.916%
   * - ``cardigan_seq_eco1``
     - 82.08 mW
     - 147.41 mW
     - 81.88 / 146.78 mW
     - 0.814 / 0.778%
     - 1.689 / 1.636%
   * - ``cardigan_seq_1200_eco1``
     - 85.45 mW
     - 161.19 mW
     - 85.25 / 160.56 mW
     - 0.415 / 0.412%
     - 0.949 / 0.900%

The worst spots on the stream are macros: lane 0's residue bank A on VDD
and lane 4's residue bank B on VSS in the released grade, lane 3's
accumulator bank on VDD in grade 1200, and the active set's residue banks
(bank B, since the workload runs on set 1) in both ECO levels.

The plan expected about 2.3% for the released grade on the stream, from a
split of the drop into a part that follows the bank clocks and a part that
follows the rest. The measured 1.757% is hardly above the whole run's 1.750%,
because the stream's extra power does not fall on the column that sets the
drop. Each residue bank is clocked in every cycle in both windows and draws
the same power (lane 0's bank A 2.98 mW whole-run, 2.99 mW stream, from
sign-off's ``power/instances.tsv``). The rise is in the eight accumulator
banks, 1.47 mW each over the whole run and 5.91 mW on the stream, and they
stand in the east columns, where the worst bin reaches 1.34%.

``make drop-map`` bins the drop of a sign-off run over the die. The
released grade on the stream, VDD, worst drop in % per bin of 22.0 by
19.8 um, north row first:

.. code-block:: text

   y (um)      0-22   22-44  44-66  66-88  88-110 110-132 132-154 154-176
   99.0-118.8  0.21   0.31   1.21   1.17   0.81   0.82    0.82    1.16
   79.2-99.0   0.23   0.18   1.48   1.44   0.24   0.24    0.27    0.30
   59.4-79.2   0.25   0.19   1.21   1.16   0.17   0.15    0.20    0.21
   39.6-59.4   0.26   0.18   1.48   1.44   0.14   0.17    0.16    0.24
   19.8-39.6   0.27   0.21   1.26   1.22   0.29   0.30    0.30    0.43
   0.0-19.8    0.27   0.28  [1.76]  1.73   0.92   0.93    0.94    1.34

The column of residue banks (x 44 to 88 um) is the hottest, as in release
1.0, and the rest of the core stays under 0.5% away from the macros. The
picture ``doc/pictures/drop_map_vdd.png`` shows the same map in 2 um bins.

Grid decision
-------------

The grid changes only where a grade's stream drop exceeds 2%. Neither does
(1.757% and 0.949%), so both grades keep their grids: M6 and M7 straps at
5.4 um in the released grade and at 2.7 um in grade 1200. No layout, view,
offset table or chain order changes, and the top takes nothing again.

A layout of the released grade with 2.7 um straps (run ``grid27``, built up
to the slew ECO) was started before the stream drop was measured, in case it
was needed. It was not judged and is not used.

ECO levels
----------

In an ECO level the stream clocks only the active set's banks. Bank B's
residue banks, active in the workload, rise from 0.79 mW whole-run to
3.00 mW each, and the ECO level's drop doubles (0.814% to 1.689% at
1.0625 GHz). Bank A's column draws 0.13 mW a bank and its worst bin is
0.62%. With set 0 active, bank A's column would carry what bank B's carries
now; that case is not run. Its drop is bounded by the grade's stream drop,
in which every bank of both sets is clocked in every cycle on the same grid
and the same placement:

.. list-table::
   :header-rows: 1

   * - Grade and ECO level
     - Grade, stream, every bank clocked
     - ECO level, stream, set 1 clocked
   * - 1.0625 GHz
     - 1.757% VDD, 1.648% VSS
     - 1.689% VDD, 1.636% VSS
   * - 1.2 GHz
     - 0.949% VDD, 0.916% VSS
     - 0.949% VDD, 0.900% VSS

ECO power targets
-----------------

The ECO's bounds follow R34's rule with the gates' measured cost in place of
the 1 mW allowance and a margin under half of one bank's clock power. A bank
view charges 1.345 pJ on each clock edge, so one bank's clock power is
2 x 1.345 pJ x f: 2.858 mW at 1.0625 GHz and 3.228 mW at 1.2 GHz. The
gates and their ties cost 0.010 and 0.037 mW idle and on the stream at
1.0625 GHz, 0.012 and 0.041 mW at 1.2 GHz (``make power-modes``, which now
reports them). Grade figures are those of ``make power-modes`` above, and
each bound is rounded down to 10 uW.

.. list-table::
   :header-rows: 1

   * - Bound
     - 1.0625 GHz
     - 1.2 GHz
   * - idle: grade idle, less 16 banks, plus gates, plus margin
     - 103.23 - 45.730 + 0.010 + 1.4 = 58.910, so 58.91 mW
     - 111.33 - 51.648 + 0.012 + 1.6 = 61.294, so 61.29 mW
   * - stream: grade stream, less the 8 shadow banks, plus gates, plus margin
     - 169.80 - 22.865 + 0.037 + 1.4 = 148.372, so 148.37 mW
     - 186.55 - 25.824 + 0.041 + 1.6 = 162.367, so 162.36 mW
   * - whole run (``func``), unchanged
     - 103 mW
     - 110 mW

The levels measure 57.14 mW idle and 146.78 mW on the stream at 1.0625 GHz,
59.27 and 160.56 mW at 1.2 GHz. A gate held open clocks its bank in every
cycle. Idle, where no bank is accessed, that adds one bank's clock power
whichever set the gate serves: 57.14 + 2.86 = 60.00 mW over 58.91, and
59.27 + 3.23 = 62.50 mW over 61.29. On the stream an open gate of the active
set adds nothing, since its bank is clocked every cycle anyway, and an open
gate of the shadow set adds one bank: 146.78 + 2.86 = 149.64 mW over 148.37,
and 160.56 + 3.23 = 163.79 mW over 162.36. So one open gate of either set
misses the idle bound, and one of the shadow set misses the stream bound as
well. ``make ECO=eco1 check-power-bad`` adds one bank's clock power to the
level's idle row and to its stream row, and the check fails each.

Bank gates in the clock-gate testbench
--------------------------------------

The clock-gate testbench now maps the 16 bank gates to units of their own
(coefficient bank A or B of each lane) and is told how many a level has, 16
on an ECO level and none on a grade. Each bank gate must be still in every
idle, reset, scan shift and accumulator window, and while its bank is the
shadow bank in traffic; it must pulse in every cycle of a traffic window
when its bank is active, and at least once per register access to its lane
in the coefficient write windows. The ten units keep every check. It finds
26 gates on the ECO levels and 10 on the grades, and passes on all four
levels. On an ECO level, ``make ECO=eco1 check-gates-bad`` also applies the
bank gate faults to a copy of the ECO patch:

.. code-block:: text

   bank B's gates on an enable held high: 96 errors, the first
   core reset from power-up: ...g_lane[0].u_residue.u_bank_b_gate.u_probe has 12 edges in 12 cycles while the coefficient bank B of lane 0 is idle
   bank A's gate on bank B's enable: 192 errors, the first
   coefficient writes: ...g_lane[0].u_residue.u_bank_a_gate.u_probe has 4 edges in 737 cycles while the coefficient bank A of lane 0 is idle

Failed or unchecked
-------------------

* The first ``make power-modes`` runs with the stream stopped twice: the
  window reader took the simulator's timing check line after ``BENCH PASS``
  as the run's last line, and OpenROAD's instance power report bypasses
  ``with_output_to_variable``, so the gates' power read 0 of 32 cells. The
  reader now takes the last ``BENCH`` line, and the report goes through a
  file.
* The simulator has no end time for a count, and its ``-timeout`` ends the
  run with exit 1 and no pass line, so each level simulates the workload
  three times more (about 15 minutes at one thread each, side by side).
* The ECO level's drop with set 0 active is bounded by the grade's run, not
  run.
* The drop map has one supply pin per macro in sign-off's voltage file, so it
  fills each macro with the drop at that pin.
* The gates' cost comes from the same Liberty and simulated activity as every
  other figure, without glitches.
