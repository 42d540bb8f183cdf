Release run of release 1.7
==========================

Release 1.7 adds base revision B of the compact derivative,
``cardigan_seq_compact_b``, and releases the six levels of release 1.6
again. How revision B was laid out is in ``runs/compact_b.rst``.

Rebuild
-------

A clean clone of the repository at commit 129aa03, placed beside the locked
limits and with its ``build/`` on a fresh folder, ran the seven levels of
``make signoff`` (``scripts/signoff.sh`` for each level), at most three whole
sign-offs side by side, each level's release run starting as soon as its
rebuild had ended. Two faults of the project turned up in that run and were
mended while it went on:

* ECO 2's own clock tree and offset checks, and the clock leaf fault of its
  sign-off, could not run: the offset table was named after the level's
  suffix since revision B's table came in, which points ECO 2 at a file
  that does not exist. Commit 406b9d2 names the derivative's table again.
  The clone was brought to 406b9d2 (only the Makefile's line changed for the
  build), ECO 2's rebuild was stopped and run again from the start, and
  every later run of the levels below started there.
* Revision B's release run could not plant its views fault, since the
  level's views check fails already on its pending ``tool:`` row. Commit
  727b9f6 plants the taller abstract against the abstract check, which
  catches it, and revision B's release run was made again at 727b9f6.

The release is commit 727b9f6. Its build inputs differ from 129aa03's in
those two places alone, which change nothing for the other levels: the
Makefile line gives every other level the table it read before, and the
fault belongs to revision B's configuration.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Sign-off
     - Own checks
     - Rebuild
   * - ``cardigan_seq``
     - 129aa03
     - SIGNOFF PASS, 31 checks
     - 10 passed, 0 failed
     - 38 min
   * - ``cardigan_seq_1200``
     - 129aa03
     - SIGNOFF PASS, 31 checks
     - 10 passed, 0 failed
     - 41 min
   * - ``cardigan_seq_compact``
     - 129aa03
     - SIGNOFF PASS, 31 checks
     - 12 passed, 0 failed
     - 57 min
   * - ``cardigan_seq_compact_b``
     - 129aa03
     - SIGNOFF PASS, 31 checks
     - 12 passed, 1 failed: ``views-check`` (4 misses on ``reg_req``'s hold
       in the test modes, the pending list's ``tool:`` row)
     - 49 min
   * - ``cardigan_seq_eco1``
     - 129aa03, own checks from 406b9d2 on
     - SIGNOFF PASS, 32 checks (frozen 5 of 5)
     - 12 passed, 0 failed
     - 44 min
   * - ``cardigan_seq_1200_eco1``
     - 406b9d2
     - SIGNOFF PASS, 32 checks (frozen 5 of 5)
     - 12 passed, 0 failed
     - 50 min
   * - ``cardigan_seq_compact_eco2``
     - 406b9d2 (run again)
     - SIGNOFF OPEN, 31 checks pass; open: ``slack`` (output setup at SS,
       -61.2 ps at ``out_data[56]``); the bank gate bench with ``+eco2=1``
       in its bench, coverage and mutants
     - 14 passed, 1 failed: ``views-check`` (116 misses on the 8 clamped
       pins, the pending list's ``tool:`` row); ``check-bank-gates``
       passes with the level's identifier
     - 38 min

The final DEF and netlist of every level equal release 1.6's digests, and
revision B's those of the build that its record describes (the first 16 hex
digits of SHA-256). All 15 committed view files of each of the seven levels
equal the rebuilt ones byte for byte. The only tracked files that the
rebuild changed are the seven worst-path listings, in their commit line.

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
   * - ``cardigan_seq_compact_b``
     - e977be9f0cf8cb37
     - 96a8aed92f8a5021

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 4`` of each level ran on that
build as soon as the level's rebuild had ended, with the clone at the commit
given. One run of grade 1200's ECO 1 was started by mistake before its
rebuild had ended and stopped within a minute; its rebuild's own sign-off
then wrote its folder afresh, and its release run followed.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Checks
     - Faults
     - Record, lock
     - Lines, branches
     - Mutants, all and control
     - Time
   * - ``cardigan_seq``
     - 129aa03
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18, 3 of 3
     - 99.60%, 98.97%
     - 29 of 30, 19 of 20
     - 25 min
   * - ``cardigan_seq_1200``
     - 129aa03
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18, 3 of 3
     - 99.60%, 98.97%
     - 29 of 30, 19 of 20
     - 27 min
   * - ``cardigan_seq_compact``
     - 129aa03
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18, 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 25 min
   * - ``cardigan_seq_eco1``
     - 406b9d2
     - SIGNOFF PASS
     - 32 (frozen 5 of 5)
     - 12 of 12
     - 18 of 18, 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 33 min
   * - ``cardigan_seq_1200_eco1``
     - 406b9d2
     - SIGNOFF PASS
     - 32 (frozen 5 of 5)
     - 12 of 12
     - 18 of 18, 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 24 min
   * - ``cardigan_seq_compact_eco2``
     - 406b9d2
     - SIGNOFF FAIL (not signed off)
     - 31 pass, ``slack`` fails
     - 11 of 11
     - 18 of 18, 3 of 3
     - passed
     - passed
     - 31 min
   * - ``cardigan_seq_compact_b``
     - 727b9f6
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18, 3 of 3
     - 99.61%, 98.97%
     - 30 of 30, 19 of 20
     - 23 min

.. code-block:: text

   SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cardigan_seq_1200_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL cardigan_seq_compact_eco2 (not signed off): 31 passed; failed: slack; not applicable: antenna, levels
     fail output_setup/func/SS: -0.061197 ns (at least 0), u_history.out_data[60]$_SDFFE_PP0P_/QN to out_data[56]; 5 of 162 endpoints miss, by 0.1966 ns in all
   SIGNOFF PASS cardigan_seq_compact_b: 31 passed; not applicable: frozen, antenna, levels

Revision B's first release run, at 406b9d2, ended in SIGNOFF FAIL on its
faults alone (30 passed; 11 of 12 faults; the views fault could not be
planted on a failing views check), which commit 727b9f6 mended as above.

A release run takes nothing as open, so ECO 2's pending output setup row
fails there; ECO 2 is not part of what release 1.7 signs off. ECO 2's and
revision B's views checks are own checks and are not run by the release
runs; both stand in the pending list with a ``tool:`` reason.

The six earlier levels' sign-off figures equal release 1.6's to the digits
that sign-off prints. Revision B's equal its record: setup +48.5 ps, hold
+12.6 ps, 147.53 mW on the stream, 46,522 cells after synthesis. The
survivors are release 1.0's two in the grades and lane 1's bank-select load
alone in the other levels. The release runs count the main testbench alone.

CI (``.ci/run``) on a clean clone of commit 5f74033, the release with this
record, with an empty home folder and run alone after the release runs,
passed 57 of 57 steps in 11 minutes 57 seconds; the ECO 1, compact, ECO 2
and revision B chains side by side took 238 s.
