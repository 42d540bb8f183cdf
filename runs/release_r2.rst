Release run of release 1.1
==========================

A fresh clone of commit 9702c84, placed beside the locked limits, rebuilt both
grades with ``make signoff``. The released grade ended in SIGNOFF PASS with
31 checks and all 9 own checks passing, and grade 1200 ended OPEN with 27
checks passing, all 9 own checks passing and only its four pending rows open.
The layouts, views and recorded figures came out as in the work tree; the only
generated files that differed from the committed ones were the two worst-path
listings, by the commit named in their first line.

The first release run of the released grade on that build failed one fault:
the offset check, run without the fault, stopped on a missing file, because
the fault's list of needed files named only the signed-off run's netlist and
not the reference run's, which the check compares. Commit d25646b adds it to
the fault of each grade. Between 9702c84 and d25646b only that list, the
tools' README, the integration notes and the run table changed, none of which
``make signoff`` builds from, so the clone was moved to d25646b and both
release runs were made on the same build.

``signoff run signoff/cardigan_seq.toml --release`` (about 35 minutes at
``-j 4``, beside the other run):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   PASS  slack        63 of 63 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1781 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 435 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/cardigan_seq_1200.toml --release`` (about 45 minutes):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 3 s
   FAIL  bench        14 of 15 items passed, 997 s
   ERROR coverage     1 of 2 items passed, 1240 s
   ERROR mutants      0 of 1 items passed, 1480 s
   FAIL  gatesim      18 of 20 items passed, 1695 s
   PASS  slack        63 of 63 items passed, 918 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 446 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL cardigan_seq_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels

A release run holds nothing open, so the four pending rows of grade 1200 fail
here, and they are the only failures: every one is the testbench's
``resets`` run at 833.333 ps, whose cause is in the record of the grade's
closure. Every other check of the grade passed, and all 12 of its faults were
caught, the offset table's late bank and the taller abstract among them.
Grade 1200 is therefore released with its listed misses and is not signed off.
