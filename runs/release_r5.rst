Release run of release 1.4
==========================

Release 1.4 counts the power and the static drop of all four levels on the
stream window of the workload run, and releases the four levels of release
1.3 again with their layouts unchanged. The record of the change is
``runs/power_stream.rst``.

Rebuild
-------

A clean clone of the repository at commit 4cde113, placed beside the locked
limits and with its ``build/`` on a fresh folder, ran the four levels of
``make signoff`` (``scripts/signoff.sh`` for each level): both grades side by
side, then ECO 1 on each grade's layout just built, side by side.

The grades' sign-off steps failed their record alone: the workload run now
prints the stream window, and sign-off takes its start and end as main
figures, which ``runs/signoff.csv`` did not hold yet. Commit 3116e85 added
those rows, written by ``--only bench --record`` at each level, and changes
nothing else that a build reads; the clone moved to it before the ECO levels'
sign-off steps began, and the grades' sign-off ran again there on the same
build (``signoff run signoff/LEVEL.toml``, with its own output folder). Four whole sign-offs side by side, two of them at
``-j 8``, ran out of memory, and the system stopped the sign-off of
``cardigan_seq_eco1``; it ran again at 3116e85 on the same build, and the two
steps that read its report (the worst paths and the drop map) after it. The
drop map of both ECO levels then failed, because an ECO level's sign-off also
reads its frozen start's DEF; commit 04c523a mends the map script, whose
fixed copy made both maps from the same reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
   * - ``cardigan_seq``
     - SIGNOFF FAIL on ``record`` alone at 4cde113 (30 passed, the two
       window rows missing); again at 3116e85 on the same
       build: SIGNOFF PASS, 31 checks (record 18 of 18)
     - 9 passed, 0 failed (worst paths, drop map, four-state reset check,
       clock gates, clock tree, offsets, cells, scan, views)
   * - ``cardigan_seq_1200``
     - the same at 4cde113; again at 3116e85: SIGNOFF
       PASS, 31 checks (record 18 of 18)
     - 9 passed, 0 failed
   * - ``cardigan_seq_eco1``
     - stopped for memory; again at 3116e85: SIGNOFF PASS, 32 checks (frozen
       5 of 5, record 18 of 18)
     - 11 passed: the worst paths again after the sign-off, the drop map
       with the script of 04c523a, and the clock gates, bank gates, clock
       tree, offsets, cells, scan, views, four-state check and power
       (``CHECK power PASS``: stream 146.78, idle 57.14 and whole run
       81.88 mW against 148.37, 58.91 and 103 mW)
   * - ``cardigan_seq_1200_eco1``
     - SIGNOFF PASS, 32 checks (frozen 5 of 5, record 18 of 18), at 3116e85
     - 11 passed with the drop map of 04c523a's script (stream 160.56, idle
       59.27 and whole run 85.25 mW against 162.36, 61.29 and 110 mW)

Every layout came out as in release 1.3: the views that sign-off compares
(``rebuilt``, 15 items at a grade and 16 at an ECO level) equal the
committed ones, and the only
tracked files that the rebuild changed are the four worst-path listings, in
the commit that their first line names. The figures equal those of the
stream runs in ``runs/power_stream.rst``: 170.42, 187.19, 147.41 and
161.19 mW, drops 1.757%, 0.949%, 1.689% and 0.949% on ``VDD``, and the same
power per mode at both ECO levels.

Release runs
------------

With the clone at 3116e85, the release run ``signoff run
signoff/LEVEL.toml --release -j 4`` of each level ran on that build, up to
three side by side.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Faults
     - Record
     - Lock
     - Lines, branches
     - Mutants, all and control
     - Time
   * - ``cardigan_seq``
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 29 of 30, 19 of 20
     - 40 min
   * - ``cardigan_seq_1200``
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 29 of 30, 19 of 20
     - 27 min
   * - ``cardigan_seq_eco1``
     - SIGNOFF PASS
     - 32 (frozen 5 of 5)
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 26 min
   * - ``cardigan_seq_1200_eco1``
     - SIGNOFF PASS
     - 32 (frozen 5 of 5)
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 26 min

.. code-block:: text

   SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cardigan_seq_1200_eco1: 32 passed; not applicable: antenna, levels

Each run counted power on the stream (``activity is counted from 32152.3
to 43444.3 ns of the run's 49700.1`` at 1.0625 GHz, 32138.2 to 42134.2 of
48300.1 at 1.2 GHz): 170.42, 187.19, 147.41 and 161.19 mW, with drops of
1.757%, 0.949%, 1.689% and 0.949% on ``VDD``. The survivors are release
1.0's two in the grades (a clock gate's test enable stuck at 1, and lane 1's
bank-select load, equivalent under the shadow-set assertion), and the
latter alone in the ECO levels. The release runs count the main testbench
alone; the bank gate bench counts only in the ECO levels' whole sign-off.

Not run
-------

The ECO levels' drop with bank set 0 active is bounded by the grades' runs,
not run. ``make power-modes`` of the grades is not part of ``make signoff``;
its figures come from commit 9a589b7 on the same layouts.
