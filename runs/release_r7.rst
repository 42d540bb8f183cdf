Release run of release 1.6
==========================

Release 1.6 adds ECO 2 on the compact derivative,
``cardigan_seq_compact_eco2``, and releases the five levels of release 1.5
again. How ECO 2 was made, and why it is not signed off, is in
``runs/eco2.rst``.

Rebuild
-------

A clean clone of the repository at commit 0401693, placed beside the locked
limits and with its ``build/`` on a fresh folder, ran the six levels of
``make signoff`` (``scripts/signoff.sh`` for each level) in three chains side
by side: the released grade then its ECO 1, the derivative then its ECO 2,
and, 20 minutes later so that its whole sign-off came after the others',
grade 1200 then its ECO 1. No level ran with ``GRADE`` unset. The step times
below are the sum of the script's steps, with the three chains and the
first release runs sharing the 15 cores.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Steps
   * - ``cardigan_seq``
     - SIGNOFF PASS, 31 checks
     - 10 passed, 0 failed
     - 28 min
   * - ``cardigan_seq_1200``
     - SIGNOFF PASS, 31 checks
     - 10 passed, 0 failed
     - 37 min
   * - ``cardigan_seq_eco1``
     - SIGNOFF PASS, 32 checks (frozen 5 of 5)
     - 12 passed, 0 failed; ``CHECK power PASS``: stream 146.78, idle 57.14
       and whole run 81.88 mW against 148.37, 58.91 and 103 mW
     - 53 min
   * - ``cardigan_seq_1200_eco1``
     - SIGNOFF PASS, 32 checks (frozen 5 of 5)
     - 12 passed, 0 failed
     - 30 min
   * - ``cardigan_seq_compact``
     - SIGNOFF PASS, 31 checks
     - 12 passed, 0 failed, with the bank gates and ``CHECK power PASS``:
       stream 146.65, idle 57.25 and whole run 81.83 mW against 148.35,
       58.91 and 103 mW
     - 56 min
   * - ``cardigan_seq_compact_eco2``
     - SIGNOFF OPEN, 31 checks pass; open: ``slack`` (output setup at SS,
       -61.2 ps at ``out_data[56]``, the pending list's row)
     - 14 passed, 1 failed: ``views-check`` (116 misses on the 8 clamped
       pins, the pending list's row ``compact_eco2_views_check``); power,
       layout check, ``eco2-wires`` and ``eco2-prove`` pass
     - 26 min

The views that each level's sign-off compares (``rebuilt``) equal the
committed ones, and a byte comparison of every committed LEF, Liberty and
SDC file under ``views/`` with the rebuilt one found no difference at any of
the six levels (15 files a level). The final DEF and netlist of each level
have these digests (the first 16 hex digits of SHA-256). They equal those
that a rebuild of commit 576993e gave on an earlier build folder, since
removed, and for the derivative and ECO 2 those of the builds that the
levels' records describe:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - Final netlist
   * - ``cardigan_seq``
     - fd43a00edfd5a974
     - 1527f7a5af0018e5
   * - ``cardigan_seq_1200``
     - fda4a342cf9f2d7b
     - c91654934db57040
   * - ``cardigan_seq_eco1``
     - 261b45ddbddbf3f7
     - 3357a8a38671125a
   * - ``cardigan_seq_1200_eco1``
     - 03e5782fb4fda2e9
     - d675720ae3975fb1
   * - ``cardigan_seq_compact``
     - d83b7f4633b6d194
     - 1ef095ad9e0948d6
   * - ``cardigan_seq_compact_eco2``
     - bd29533934015f53
     - dad48f3b57f6f038

Release 1.5 recorded no digests, so the five released levels' DEFs and
netlists were compared with release 1.5 through their views and the record
check alone, not byte for byte. The only tracked files that the rebuild
changed are the six worst-path listings, whose first line names the commit;
their tables are unchanged, and they are committed with this record.

Release runs
------------

With the clone at 0401693, the release run ``signoff run
signoff/LEVEL.toml --release -j 4`` of each level ran on that build as soon
as the level's rebuild had ended, at most three whole sign-offs side by
side (the largest resident set of one run was 6.3 GB).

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
     - 31 min
   * - ``cardigan_seq_1200``
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 29 of 30, 19 of 20
     - 25 min
   * - ``cardigan_seq_eco1``
     - SIGNOFF PASS
     - 32 (frozen 5 of 5)
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 25 min
   * - ``cardigan_seq_1200_eco1``
     - SIGNOFF PASS
     - 32 (frozen 5 of 5)
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 26 min
   * - ``cardigan_seq_compact``
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 27 min
   * - ``cardigan_seq_compact_eco2``
     - SIGNOFF FAIL (not signed off)
     - 31 pass, ``slack`` fails (62 of 63)
     - 11 of 11
     - 18 of 18
     - 3 of 3
     - 99.61%, 98.97%
     - 30 of 30, 19 of 20
     - 23 min

.. code-block:: text

   SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cardigan_seq_1200_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cardigan_seq_compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF FAIL cardigan_seq_compact_eco2 (not signed off): 31 passed; failed: slack; not applicable: antenna, levels
     fail output_setup/func/SS: -0.061197 ns (at least 0), u_history.out_data[60]$_SDFFE_PP0P_/QN to out_data[56]; 5 of 162 endpoints miss, by 0.1966 ns in all

A release run takes nothing as open, so ECO 2's pending output setup row,
which its ordinary sign-off reads as OPEN, fails there; ECO 2 is not part of
what release 1.6 signs off. Its views check is an own check and is not run
by the release run.

The five signed-off levels' sign-off figures equal those of release 1.5 to
the digits that sign-off prints: setup at SS +19.3, +21.3, +19.3, +21.3 and
+30.3 ps, hold +12.6, +7.2, +12.5, +7.1 and +13.3 ps, and 170.42, 187.19,
147.41, 161.19 and 147.28 mW on the stream. ECO 2's equal those of its
record: -61.2 ps setup, +13.3 ps hold, 147.42 mW, drop 1.286%. The survivors
are release 1.0's two in the grades, and lane 1's bank-select load alone in
the ECO levels, the derivative and ECO 2. The release runs count the main
testbench alone.

CI (``.ci/run``) on a clean clone of the release commit 0401693 with an
empty home folder, run alone after the release runs, passed 48 of 48 steps
in 10 minutes 48 seconds; the ECO 1, compact and ECO 2 chains side by side
took 213 s.
