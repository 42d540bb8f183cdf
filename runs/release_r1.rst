Release run of release 1.0
==========================

A fresh clone of commit 8ec8261, placed beside the locked limits, rebuilt every
stage with ``make signoff`` (SIGNOFF PASS with 31 checks, and all 9 own checks
passing) and then ran ``signoff run signoff/cardigan_seq.toml --release`` on
the same build, in about 26 minutes. The layout, the views and every recorded
figure came out as in the whole run of 2606e8a; the only generated file that
differed from the committed one was the worst-path listing, by the commit
named in its first line.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 3 s
   PASS  slack        63 of 63 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 354 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels

The release planted all 12 faults of the configuration, the offset table's
late bank and the taller abstract among them, and every one was caught. The
three checks that were not applicable have nothing to judge here: the
configuration freezes no database, ASAP7 has no antenna rules, and no macro is
a hardened block of the project's own. Two mutants survive the sign-off bench,
as recorded in the second function run; the bar is met.
