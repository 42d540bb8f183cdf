Release run of release 1.5
==========================

Release 1.5 adds the compact derivative ``cardigan_seq_compact`` and releases
the four levels of release 1.4 again. How the derivative was laid out is in
``runs/compact.rst``.

Rebuild
-------

A clean clone of the repository at commit 6038379, placed beside the locked
limits and with its ``build/`` on a fresh folder, ran the five levels of
``make signoff`` (``scripts/signoff.sh`` for each level), at most three side
by side: the released grade and the derivative first, grade 1200 once CI had
ended, and each ECO level after its grade. Grade 1200's own start was stopped
before its sign-off and run again, so that no more than two whole sign-offs
at ``-j 8`` ran at once.

The released grade's sign-off failed its faults check alone (30 passed),
because the patch of the fault ``floorplan_signal_layer_m8`` no longer
applied to ``flow/config.mk``, whose compact block after the routing layers
had moved its context::

  error floorplan_signal_layer_m8: patch exited with 1: 1 out of 1 hunk FAILED

Commit 1d96b03 writes the patch again and changes nothing that a build reads.
The clone moved to it while grade 1200 was being laid out, so the sign-off of
grade 1200 and of both ECO levels ran there, and the released grade's
sign-off ran again at 1d96b03 on the same build with SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
   * - ``cardigan_seq``
     - SIGNOFF FAIL on ``faults`` alone at 6038379; again at 1d96b03 on the
       same build: SIGNOFF PASS, 31 checks
     - 9 passed, 0 failed (worst paths, drop map, four-state reset check,
       clock gates, clock tree, offsets, cells, scan, views)
   * - ``cardigan_seq_1200``
     - SIGNOFF PASS, 31 checks
     - 9 passed, 0 failed
   * - ``cardigan_seq_eco1``
     - SIGNOFF PASS, 32 checks (frozen 5 of 5)
     - 11 passed, 0 failed, with ``CHECK power PASS``: stream 146.78, idle
       57.14 and whole run 81.88 mW against 148.37, 58.91 and 103 mW
   * - ``cardigan_seq_1200_eco1``
     - SIGNOFF PASS, 32 checks (frozen 5 of 5)
     - 11 passed, 0 failed: stream 160.56, idle 59.27 and whole run 85.25 mW
       against 162.36, 61.29 and 110 mW
   * - ``cardigan_seq_compact``
     - SIGNOFF PASS, 31 checks (at 6038379)
     - 11 passed, 0 failed, with the bank gates and ``CHECK power PASS``:
       stream 146.65, idle 57.25 and whole run 81.83 mW against 148.35,
       58.91 and 103 mW

The four released levels came out as in release 1.4: the final DEF and
netlist of both grades equal byte for byte those of release 1.4's rebuild,
the views that sign-off compares (``rebuilt``) equal the committed ones at
every level, and the only tracked files that the rebuild changed are the
worst-path listings, in the commit that their first line names. The
derivative's final DEF equals that of the layout run that its record
describes.

Release runs
------------

With the clone at 1d96b03, the release run ``signoff run
signoff/LEVEL.toml --release -j 4`` of each level ran on that build, up to
three side by side, the derivative's without ``GRADE`` in the environment.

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
     - 23 min
   * - ``cardigan_seq_1200``
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 29 of 30, 19 of 20
     - 24 min
   * - ``cardigan_seq_eco1``
     - SIGNOFF PASS
     - 32 (frozen 5 of 5)
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 23 min
   * - ``cardigan_seq_1200_eco1``
     - SIGNOFF PASS
     - 32 (frozen 5 of 5)
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 24 min
   * - ``cardigan_seq_compact``
     - SIGNOFF PASS
     - 31
     - 12 of 12
     - 18 of 18
     - 3 of 3
     - 99.60%, 98.97%
     - 30 of 30, 19 of 20
     - 28 min

.. code-block:: text

   SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cardigan_seq_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cardigan_seq_1200_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cardigan_seq_compact: 31 passed; not applicable: frozen, antenna, levels

The four released levels' figures equal those of release 1.4 (170.42,
187.19, 147.41 and 161.19 mW on the stream). The derivative counted 147.28 mW
on the stream with setup at +30.3 ps and hold at +13.3 ps. The survivors are
release 1.0's two in the grades, and lane 1's bank-select load alone in the
ECO levels and the derivative, where the bank gate bench of the level's
configuration meets the gate enables. The release runs count the main
testbench alone.

CI on a clean clone of 6038379 with an empty home folder, beside the
rebuild, passed 39 of 39 steps in 20 minutes 43 seconds. The derivative's
chain (lock, design and bench, synthesis, placement, floorplan check, early
sign-off and equivalence) ran beside the ECO chains, which together took
787 s.
