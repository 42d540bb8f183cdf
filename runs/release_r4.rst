Release run of release 1.3
==========================

Release 1.3 adds ECO 1, the clock gates of the 16 coefficient banks, as the
levels ``cardigan_seq_eco1`` and ``cardigan_seq_1200_eco1`` on the two
grades' signed-off layouts, and releases the grades again unchanged. The
record of the ECO itself is ``runs/eco1.rst``.

Rebuild
-------

A clean clone of the repository at commit ea09721, the release commit,
placed beside the locked limits and with its ``build/`` on a fresh folder,
ran the four levels of ``make signoff`` (``scripts/signoff.sh`` for each
level, which is what ``make signoff`` runs one after another): both grades
side by side, then ECO 1 on each grade's layout just built, the ECO levels
side by side. The ECO levels' rows of ``runs/signoff.csv`` were written by
an earlier whole sign-off of the same build inputs (commit 51ed81b,
``SIGNOFF_RECORD=1``), and this rebuild's sign-off compared its figures with
them (record 16 of 16 at each level). The only tracked files that the rebuild
changed are the four worst-path listings, which ``make signoff`` writes again
and which differ from the committed ones only in the commit that their first
line names.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
   * - ``cardigan_seq``
     - SIGNOFF PASS, 31 checks
     - 9 passed, 0 failed
   * - ``cardigan_seq_1200``
     - SIGNOFF PASS, 31 checks
     - 9 passed, 0 failed
   * - ``cardigan_seq_eco1``
     - SIGNOFF PASS, 32 checks (record 16 of 16)
     - 10 passed, 1 failed (``check-gates``)
   * - ``cardigan_seq_1200_eco1``
     - SIGNOFF PASS, 32 checks (record 16 of 16)
     - 10 passed, 1 failed (``check-gates``)

.. code-block:: text

   SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cardigan_seq_1200_eco1: 32 passed; not applicable: antenna, levels
   CHECK power PASS cardigan_seq_eco1 func 81.88 mW (bound 103), idle 57.14 mW (bound 61), shift 51.04 mW, capture 54.55 mW
   CHECK power PASS cardigan_seq_1200_eco1 func 85.25 mW (bound 110), idle 59.27 mW (bound 63), shift 51.12 mW, capture 54.39 mW

The one failing own check is the listed miss of ``signoff/pending``: the
locked clock-gate testbench fails the 16 bank gates as belonging to none of
its ten units (16 errors, ``GATE CHECK FAIL``). The ECO levels' own checks are
``xcheck``, ``check-gates``, ``check-bank-gates``, ``check-clock-tree``,
``check-offsets``, ``check-cells``, ``check-scan``, ``views-check`` and
``power`` (``power-modes`` and ``check-power``), beside ``worst-paths``.

Each of the 14 figures that each level's sign-off prints equals its row of
``runs/signoff.csv`` to the five digits printed (compared by script; the
record check passed as well), and the abstract, the timing views and
the top's constraints that each level's ``make views-files`` wrote equal the
committed ones in ``views/`` file for file (``cmp`` of all 60 files), so the
figures of ``runs/eco1.rst`` and the hand-off views are those of the release.

Release runs
------------

With the clone at commit ea09721, the four release runs
(``signoff run signoff/LEVEL.toml --release -j 6``) ran on that build: the
released grade's and then grade 1200's beside the ECO levels' rebuild, then the
two ECO levels' side by side. Each ended in SIGNOFF PASS with nothing open.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Faults
     - Record, lock, rebuilt
     - Coverage, lines and branches
     - Mutants, all and control
     - Time
   * - ``cardigan_seq``
     - SIGNOFF PASS, 31 checks
     - 12 of 12
     - 16 of 16, 3 of 3, 15 of 15
     - 99.60%, 98.97%
     - 29 of 30, 19 of 20
     - 44 min
   * - ``cardigan_seq_1200``
     - SIGNOFF PASS, 31 checks
     - 12 of 12
     - 16 of 16, 3 of 3, 16 of 16
     - 99.60%, 98.97%
     - 29 of 30, 19 of 20
     - 35 min
   * - ``cardigan_seq_eco1``
     - SIGNOFF PASS, 32 checks (frozen 5 of 5)
     - 12 of 12
     - 16 of 16, 3 of 3, 16 of 16
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 31 min
   * - ``cardigan_seq_1200_eco1``
     - SIGNOFF PASS, 32 checks (frozen 5 of 5)
     - 12 of 12
     - 16 of 16, 3 of 3, 16 of 16
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 31 min

.. code-block:: text

   SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cardigan_seq_1200_eco1: 32 passed; not applicable: antenna, levels

At a release the main bench alone counts towards coverage and mutants, so the
ECO levels' branch coverage there is the grades' 98.97% (99.49% in the whole
sign-off of the ECO layout runs, ``runs/eco1.rst``, where the bank gate bench
counts too). The release runs' mutant draw on the patched
RTL left one survivor at each ECO level, the lane-1 bank-select load
(equivalent under the shadow-set assertion, as in every release); the grades'
two survivors are those of release 1.0. Every release run's printed figures
equal those of the rebuild's sign-off.

CI
--

``.ci/run`` on a clean clone of commit 24dbd9d (this record's commit, with the
ECO levels' CI steps side by side since commit 05db13c), with an empty HOME
and nothing else running on the machine: 29 passed, 0 failed, in 950 s (15 min
50 s); the two ECO levels' chains took 161 s side by side. An earlier run of
the same steps one after another, on a clean clone of ea09721 while two
grades' sign-off ran beside it, passed all 29 in 32 min 37 s, of which the ECO
steps took 1,429 s; that run's time is not CI's figure, since the machine was
shared.
