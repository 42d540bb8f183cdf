Cardigan-SEQ release notes
==========================

Release 1.7
-----------

Release 1.7 adds ``cardigan_seq_compact_b``, base revision B of the compact
derivative: ECO 2's function (the output clamp and ``ID`` 0x53455102) in a
new base, laid out from synthesis in the derivative's outline and floorplan
with spare clusters beside the registers where late changes land. It replaces
ECO 2 for the next chip. The five signed-off levels of release 1.6 are
released again with unchanged layouts, netlists and views, and ECO 2 is
rebuilt and run with its two pending rows.

Revision B is signed off with one own check open: its views check reads
``reg_req``'s hold in the test modes 12.5 ps pessimistic, a reading of the
view writer's timer, which stands in the pending list with a ``tool:``
reason, as ECO 2's views check now does too. ECO 2 stays not signed off on
its output setup.

The release is commit 727b9f6. A clean checkout placed beside the locked
limits rebuilt all seven levels with the scripts of ``make signoff``, at most
three whole sign-offs side by side, from commit 129aa03; two faults of the
project found on the way were mended in 406b9d2 (ECO 2's own checks read a
missing offset table) and 727b9f6 (revision B's views fault planted against
its abstract check), and the runs they touched were made again. The six
levels other than ECO 2 passed their sign-off and own checks (revision B
but its views check), every final DEF and netlist equals release 1.6's
digests (and revision B's its record's), and every committed view equals
the rebuilt one. The release runs ended in SIGNOFF PASS at the six levels
and in SIGNOFF FAIL at ECO 2 on its output setup alone. The runs are
recorded in ``runs/release_r8.rst``.

What changed
~~~~~~~~~~~~

* ``GRADE=cardigan_seq_compact_b`` takes a target to revision B, which
  builds in ``build/compact_b/`` from ECO 2's patched copy (``make
  eco2-rtl``). Its bench, power and bank gate runs carry ``+eco2=1``.
* Revision B keeps the derivative's 48 grid clusters and adds 25
  (``spare_aNN``) by the group list ``flow/spare_groups_compact_b.csv``: two
  whole clusters within 10 um of each output slot, one of each input slot and
  two of the read data register. The floorplan check measures the rule on
  every placed merging spare, and ``layout-check-bad`` fails it with one
  cluster moved to 12 um. The scan and cell checks know the added clusters.
* ``make abstract-check`` holds revision B's abstract to the derivative's.
* The bank gate bench takes the level's identifier by ``+eco2=1`` (an
  additive change to ``tb/bank_gate_tb.sv``); ECO 2's sign-off runs it
  again, and ``make check-bank-gates`` accepts no identifier error on any
  level (``check-bank-gates-id-bad`` shows it failing).
* The slew ECO leaves a driver at the fastest threshold voltage whose loads
  stay under the 320 ps limit for sign-off's slew check, and names it; only
  revision B meets that case.
* ``scripts/power_bounds.py`` keeps a block per level with a reference run.
* ECO 2: the views miss is traced to the view writer's timer, which reads
  inputs on a shared net as switching together (``make views-path``,
  ``runs/eco2_views_arrivals.tsv``); its pending row now starts with
  ``tool:``. ``eco2-prove-bad`` shows the proof failing when it times out.
  The layout picture of its spares agrees with the record (498 unused spares
  and 48 tie cells). The record's clock-to-output of the other 104 pins now
  follows its committed tables.
* ``layout-check-bad`` deletes its spoiled DEF copies once judged, and
  ``drop-reference`` no longer runs with ``GRADE`` unset.
* The specification's identifier byte is the revision of the function that
  software sees, for ECO 2 and revision B alike. The design review adds R57
  to R60.

What changed for the top
~~~~~~~~~~~~~~~~~~~~~~~~

A top that takes revision B reads again its views, its GDS, its offset
table and its scan chain order, since the level is placed, its tree built
and its chains stitched anew; the abstract is the derivative's. The section
"Base revision B of the compact derivative" of the document "Cardigan-SEQ
integration" gives the clamped pins' clock-to-output against the
derivative's and ECO 2's. For the five signed-off levels and ECO 2 the top
takes nothing again.

Release 1.6
-----------

Release 1.6 adds ``cardigan_seq_compact_eco2``, ECO 2 on the compact
derivative: every output slot is clamped to -8191 or above after the output
registers, and the identifier reads 0x53455102, both made in the metal
layers alone from 126 of the base's spare cells on a copy of the
derivative's routed layout. It releases the five levels of release 1.5 again;
their views rebuilt byte for byte and their sign-off figures equal release
1.5's, so the top takes nothing again for them. Release 1.5 kept no digests
of the final DEFs and netlists, so these were not compared byte for byte with
it; release 1.6 records them.

ECO 2 is **not signed off**. Five of its eight clamped pins miss the output
budget at SS by up to 61.2 ps, and its timing views read the clamped pins up
to 39 ps later than flat timing, which the views check refuses. Both items
stand in the pending list with their cause; three attempts at the mapping
are on record in ``runs/eco2.rst``, with the base-layer change that would
close the level.

The release is commit 0401693. A clean checkout of it placed beside the
locked limits rebuilt all six levels with the scripts of ``make signoff``, in
three chains side by side. The five released levels passed their sign-off
and every own check, and their views equal the committed ones. ECO 2's
sign-off ended OPEN on its pending output setup alone, and its own checks
passed but the views check. The release runs on that build ended in SIGNOFF
PASS at the five released levels (31 checks for each grade and the
derivative, 32 for each ECO 1 level, all 12 faults caught, record 18 of 18,
lock met, nothing open) and in SIGNOFF FAIL at ECO 2 on its output setup
alone, since a release run takes nothing as open. The runs are recorded in
``runs/release_r7.rst``, with the digests of every level's final DEF and
netlist.

What changed
~~~~~~~~~~~~

* ``GRADE=cardigan_seq_compact ECO=eco2`` takes a target to ECO 2, which
  builds in ``build/compact/eco2/`` from the patch ``eco/output_clamp.patch``
  on top of ECO 1's patched copy (``make eco2-rtl``). ``rtl/`` stays frozen.
  ``make eco2-prove`` proves that the patched copy differs from the
  derivative's only at the clamped pin and at the identifier.
* The main testbench and the model gain the level's setting ``+eco2=1`` and
  the directed run ``clamp``; with the setting off they check what they
  checked before. The bench checks the identifier against the
  specification's value.
* The cones are synthesized onto the spare kinds (``make eco2-cones``) and
  mapped by a committed table, ``eco/eco2_spare_map.csv``; the metal-only
  stage (``make layout-spares``) holds the clock nets and every unchanged
  net, and ``make eco2-wires`` counts the nets rerouted beyond the changed
  ones (none).
* The floorplan and cell checks read the spare mapping; the layout picture
  marks the used spares (``make layout-picture-spares``).
* Every level's faults name their own level through the level's
  ``[vars]``, so any level's sign-off runs from any environment: the
  derivative's no longer needs ``GRADE`` unset.
* ``make help`` lists every target, and ``make help-check`` holds it to the
  Makefile's targets; CI runs it, ``layout-check-bad`` and ECO 2's chain up
  to the spare mapping's equivalence on the derivative's placed database.
* The bank gate bench's sign-off rows moved to a file of their own, which
  the ECO 1 levels and the derivative include; ECO 2 does not, because the
  locked bench checks the identifier of revision 0x01.
* Every level names its power workload run in ``[vars]`` (``workload_run``),
  since ECO 2's bench runs carry ``+eco2=1``.
* The design review adds R52 to R56.

What changed for the top
~~~~~~~~~~~~~~~~~~~~~~~~

Nothing for the five released levels. A part that takes ECO 2 reads
``views/cardigan_seq_compact_eco2/`` and the section "ECO 2: output clamp and
metal revision" of the document "Cardigan-SEQ integration": the new
identifier, the clamp, the later clock-to-output of the clamped pins, and no
change of footprint, pins or supplies.

Figures of ECO 2
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cardigan_seq_compact_eco2``
   * - Spare cells used, cells added, removed, resized or moved
     - 126 in 19 clusters; none
   * - Nets rerouted, beyond the changed ones; masks changed
     - 282, none beyond; M1 to M7, V1 to V6
   * - Setup at SS (sign-off)
     - -61.2 ps at ``out_data[56]``, 5 of 8 clamped pins; other pins +130 ps
   * - Hold at FF (sign-off)
     - +13.3 ps
   * - Clock-to-output at SS, clamped and other pins
     - 643 to 791 ps, 434 to 566 ps (derivative 421 to 450 ps)
   * - Insertion, skew
     - 273 ps, 32 ps
   * - Hold buffers, SLVT
     - 3.03%, none added; 1.19%
   * - Power on the stream (sign-off), ``make power-modes`` stream, whole run, idle
     - 147.42 mW; 146.78, 81.87, 57.25 mW (bounds 148.35, 103, 58.91 mW)
   * - Drop on the stream, VDD / VSS
     - 1.094 / 1.286%
   * - Coverage, mutants
     - 99.61%, 98.97%; 30 of 30, 19 of 20

Rebuilding release 1.6
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   ln -s /var/cache/cardigan-seq/build build     # any folder with about 40 GB free
   make signoff                                  # six levels with their own checks
   signoff run signoff/cardigan_seq.toml --release
   signoff run signoff/cardigan_seq_1200.toml --release
   signoff run signoff/cardigan_seq_eco1.toml --release
   signoff run signoff/cardigan_seq_1200_eco1.toml --release
   signoff run signoff/cardigan_seq_compact.toml --release
   signoff run signoff/cardigan_seq_compact_eco2.toml --release   # open: see the pending list

No level needs ``GRADE`` unset any more. On a 48 GB machine run at most
three whole sign-offs side by side.

Known weaknesses of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ECO 2's identifier map relies on the derivative's netlist structure at the
  read data register; a resynthesized derivative would need the map again.
* ECO 2's clusters were chosen by distance from the output registers, not by
  the routed wire of each net.
* The locked bank gate bench checks the identifier of revision 0x01, so it
  does not run in ECO 2's sign-off; ``make check-bank-gates`` on ECO 2
  accepts only that identifier's error.
* The weaknesses of release 1.5 below hold for the five released levels.

Release 1.5
-----------

Release 1.5 adds the compact derivative ``cardigan_seq_compact``, ECO 1's
function synthesized from the patched RTL and laid out in a die of 156.60 by
105.84 um (16,574.5 um2 against the goal of at most 16,730 um2), with 48
clusters of spare cells in its base, and releases the four levels of release
1.4 again. Their layouts, netlists and views rebuilt byte for byte, so the top
takes nothing again for them.

The release is commit 1d96b03. A clean checkout placed beside the locked
limits rebuilt all five levels with the scripts of ``make signoff``, up to
three side by side, at commit 6038379. The released grade's sign-off failed
its faults check alone, on a fault patch that no longer applied, which
1d96b03 writes again, and it passed on the same build at 1d96b03, where the
other sign-offs ran. Every own check passed. The five release runs on that
build at 1d96b03 ended in SIGNOFF PASS: 31 checks for each grade and for the
derivative and 32 for each ECO level, all 12 faults caught, record 18 of 18
and lock met, nothing open. The runs are recorded in ``runs/release_r6.rst``, and how the
derivative was laid out and closed in ``runs/compact.rst``.

What changed
~~~~~~~~~~~~

* ``GRADE=cardigan_seq_compact`` takes any target to the derivative, which
  builds in ``build/compact/`` from the patched copy that ``make eco-rtl``
  writes. ``rtl/`` stays frozen.
* The floorplan packs the released data flow into the smaller outline: 1 um
  halos, bank B of each lane mirrored to abut bank A, and grade 1200's grid.
  Half-density strips west of the A banks steer global placement away from
  their pins, and global routing derates M6 by 15%. The document "Compact
  derivative floorplan" derives every figure.
* The clock tree reaches each coefficient bank through its own gate, with the
  gate's clock pin on the early bank branch, and the ``reg_clk`` tree is
  delayed at its root to the core tree's arrival for the test modes.
* The derivative's power bounds follow ECO 1's rule on its own layout, from a
  reference run with all 16 bank gates held open.
* The own checks know the derivative: the floorplan check (outline, halos,
  bands at 78%, spare clusters), the scan check (tied spare flip-flops apart),
  the cell check (spare cells apart), the views check (open spare outputs) and
  the offset check (spare clock gates). CI runs the derivative's chain.
* The design review adds R45 to R51.

What changed for the top
~~~~~~~~~~~~~~~~~~~~~~~~

Nothing for the four released levels. A part that takes the derivative reads
``views/cardigan_seq_compact/`` and the section "Compact derivative" of the
document "Cardigan-SEQ integration", which gives the new footprint, the pin
positions, the later ``reg_clk`` arrival and the power.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cardigan_seq_compact``
   * - Die, core at the floorplan
     - 16,574.5 um2, 70.8% of the core
   * - Setup at SS, hold at FF (sign-off)
     - +30.3 ps, +13.3 ps
   * - Power on the stream (sign-off), ``make power-modes`` stream, whole run, idle
     - 147.28 mW; 146.65, 81.83, 57.25 mW
   * - Bounds: stream, whole run, idle
     - 148.35, 103, 58.91 mW
   * - Drop on the stream, VDD / VSS, and with all gates open
     - 1.094 / 1.286%, 1.145 / 1.402%
   * - Insertion, skew, offsets at SS
     - 273 ps, 33 ps, banks -53 to -55 ps, gates -84 to -86 ps
   * - Hold buffers, SLVT
     - 3.03% (3,225; capture 64), 1.19%
   * - Spare cells
     - 624 cells and 48 tie cells, 89.6 um2 (1.1% of the cells)
   * - Coverage, mutants (release run)
     - 99.60%, 98.97%; 30 of 30, 19 of 20

Every power and drop figure includes the banks and is an estimate.

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   ln -s /var/cache/cardigan-seq/build build     # any folder with about 30 GB free
   make signoff                                  # five levels with their own checks
   signoff run signoff/cardigan_seq.toml --release
   signoff run signoff/cardigan_seq_1200.toml --release
   signoff run signoff/cardigan_seq_eco1.toml --release
   signoff run signoff/cardigan_seq_1200_eco1.toml --release
   env -u GRADE signoff run signoff/cardigan_seq_compact.toml --release

The derivative's sign-off runs without ``GRADE`` in the environment, because
the bank gate faults that it shares with ECO 1 call make with ``ECO=eco1``,
which the derivative refuses. On a 48 GB machine run at most three whole
sign-offs side by side, and at most two of them at ``-j 8``.

Known weaknesses of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An open shadow gate of the derivative on the stream is counted from its
  bank's clock power, not simulated.
* The drop with all 16 gates open is the derivative's bound on the other set's
  column, which the stream does not clock.
* The weaknesses of release 1.4 below hold for the four released levels.

Release 1.4
-----------

Release 1.4 counts the power and the static drop of all four levels on the
stream, the part of the testbench's workload run in which a block arrives
in every cycle, and releases the four levels of release 1.3 again. No RTL,
constraint, flow script, layout or view changed: both grades' stream drops
are within 2% (1.757% and 0.949%), so the grids stay as they are.

The release is commit 3116e85. A clean checkout placed beside the locked limits rebuilt all four
levels with ``make signoff`` at commit 4cde113; the checkout moved to 3116e85,
which adds only the record rows of the stream window that the grades'
sign-off had missed, before the ECO levels' sign-off, and the grades'
sign-off ran again there with SIGNOFF PASS. Every layout came out
as in release 1.3, and every own check passed. The four release runs on that
build at 3116e85 ended in SIGNOFF PASS: 31 checks for each grade and 32 for
each ECO level, all 12 faults caught, record 18 of 18 and lock met, nothing
open. The runs are recorded in
``runs/release_r5.rst``, and the cause, the window and every figure of the
change in ``runs/power_stream.rst``.

What changed
~~~~~~~~~~~~

* The testbench's workload run prints the start and end of its throughput
  window (``FIGURE stream_from_ns`` and ``stream_to_ns``). Sign-off counts
  power and drop between them at every level, and records both figures.
* ``make power-modes`` adds the stream as the mode ``stream`` beside the
  whole run (``func``), and reports the bank gates' own power on the ECO
  levels.
* ECO 1's bounds are set again by the rule of R34 with the gates' measured
  cost and a margin under half a bank's clock power: the stream 148.37 and
  idle 58.91 mW at 1.0625 GHz, 162.36 and 61.29 mW at 1.2 GHz. The whole run
  keeps 103 and 110 mW. One gate held open misses a bound.
* The clock-gate testbench knows the 16 bank gates as units of their own,
  so ``make check-gates`` passes on all four levels and the pending list is
  gone. CI runs it on the ECO levels too.
* ``make drop-map`` bins a sign-off run's drop over the die, and ``make
  signoff`` writes it for each level.
* The design review adds R40 to R44.

What changed for the top
~~~~~~~~~~~~~~~~~~~~~~~~

Nothing to take again: the GDS, LEF, Liberty, SPEF, SDC, offset tables and
chain orders are those of release 1.3. The supply must be planned for the
stream, which takes far more than the whole-run figures of earlier releases:

.. list-table::
   :header-rows: 1

   * - Level
     - One block, stream (sign-off)
     - Four blocks
     - Drop VDD / VSS in the block
   * - ``cardigan_seq``
     - 170.4 mW
     - 681.7 mW
     - 1.76% / 1.65%
   * - ``cardigan_seq_1200``
     - 187.2 mW
     - 748.7 mW
     - 0.95% / 0.92%
   * - ``cardigan_seq_eco1``
     - 147.4 mW
     - 589.6 mW
     - 1.69% / 1.64%
   * - ``cardigan_seq_1200_eco1``
     - 161.2 mW
     - 644.8 mW
     - 0.95% / 0.90%

With the other bank set active, an ECO level's drop stays within its
grade's, which the top should budget for. The document "Cardigan-SEQ
integration" gives the power per mode and the drop budget.

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cardigan_seq``
     - ``cardigan_seq_1200``
     - ``cardigan_seq_eco1``
     - ``cardigan_seq_1200_eco1``
   * - Power on the stream, sign-off
     - 170.42 mW
     - 187.19 mW
     - 147.41 mW
     - 161.19 mW
   * - Power over the whole run, release 1.3
     - 122.79 mW
     - 132.03 mW
     - 82.08 mW
     - 85.45 mW
   * - ``make power-modes``: stream, whole run, idle
     - 169.80, 122.59, 103.23 mW
     - 186.55, 131.84, 111.33 mW
     - 146.78, 81.88, 57.14 mW
     - 160.56, 85.25, 59.27 mW
   * - ECO bounds: stream, whole run, idle
     -
     -
     - 148.37, 103, 58.91 mW
     - 162.36, 110, 61.29 mW
   * - Drop on the stream, VDD / VSS (limit 2%)
     - 1.757 / 1.648%
     - 0.949 / 0.916%
     - 1.689 / 1.636%
     - 0.949 / 0.900%
   * - Grid (M6 and M7 strap pitch)
     - 5.4 um, unchanged
     - 2.7 um, unchanged
     - the grade's
     - the grade's
   * - ``make check-gates``
     - pass, 10 gates
     - pass, 10 gates
     - pass, 26 gates
     - pass, 26 gates
   * - Coverage, lines and branches (release run)
     - 99.60%, 98.97%
     - 99.60%, 98.97%
     - 99.60%, 98.97%
     - 99.60%, 98.97%
   * - Mutants, all and control (release run)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Every other figure of release 1.3 holds, from the same layouts. Every power
and drop figure includes the banks and is an estimate.

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   ln -s /var/cache/cardigan-seq/build build     # any folder with about 40 GB free
   make signoff                                  # both grades, then ECO 1 on each, with the own checks
   signoff run signoff/cardigan_seq.toml --release
   signoff run signoff/cardigan_seq_1200.toml --release
   signoff run signoff/cardigan_seq_eco1.toml --release
   signoff run signoff/cardigan_seq_1200_eco1.toml --release

Each whole sign-off takes 5 to 6 GB in its own process and about 1.7 GB for
each timing job, so on a 48 GB machine run at most three side by side at
``-j 4``; four, two of them at ``-j 8``, ran out of memory.

Known weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An ECO level's drop with the other bank set active is bounded by its
  grade's stream drop, not run.
* The simulator counts activity only to the end of a run, so ``make
  power-modes`` simulates the workload three more times for the stream.
* The weaknesses of release 1.3 below hold, but for the idle bounds, which
  now catch one open gate.

Release 1.3
-----------

Release 1.3 adds ECO 1, clock gates on the 16 coefficient banks, as two new
levels on the signed-off layouts of release 1.2: ``cardigan_seq_eco1`` on run
``signoff`` and ``cardigan_seq_1200_eco1`` on run ``g1200``. The grades
themselves, their RTL, constraints, flow scripts and layouts are those of
release 1.2, and they are released again unchanged.

The release is commit ea09721. A clean checkout of it, placed beside the
locked limits, rebuilt all four levels with ``make signoff``: both grades, then
ECO 1 on each grade's layout just built. Each level ended in SIGNOFF PASS (31
checks for the grades, 32 for the ECO levels, whose record rows were written
at commit 51ed81b with the same build inputs), and every own check passed but
``make check-gates`` on the ECO levels (see "Open"). The four release runs on
that build (``signoff run signoff/LEVEL.toml --release``) ended in SIGNOFF
PASS: 31 checks for each grade and 32 for each ECO level, all 12 faults
caught, record and lock met and nothing open at every level. The runs are recorded in
``runs/release_r4.rst``.

What changed
~~~~~~~~~~~~

* ``eco/coef_bank_gates.patch`` gives each coefficient bank a
  ``seq_clock_gate`` enabled by the bank's chip enable, with its test enable
  tied low. ``make eco-rtl`` applies it to a copy of ``rtl/``, and
  ``ECO=eco1`` takes synthesis, the bench and the own checks to that copy.
* ``make ECO=eco1 layout-gates`` puts the gates into each grade's routed
  database (``flow/eco_gates.tcl``): each gate ahead of its bank's leaf clock
  buffer, in the fill beside the bank's clock pin, with the bank branch's
  root buffer bypassed so that the banks keep their built offsets. Every
  cell of the grade's layout keeps its place; 32 cells are added.
* The bank gate bench (``tb/bank_gate_tb.sv``, ``make ECO=eco1
  check-bank-gates``) shows every bank clocked in exactly the cycles in which
  its ``ce_in`` is high, and catches an enable held high, an enable one cycle
  late and bank A's gate on bank B's enable.
* ``make eco-prove`` proves the patched RTL against the frozen RTL with the
  bank model in place of the macro.
* ``make ECO=eco1 check-power`` holds each ECO level's power to its bounds.
* The offset tables of the ECO levels enter every gate's clock pin.
* ``make signoff`` builds and signs off all four levels, and CI runs the ECO
  levels' lock, design and bench checks and the gate bench.

What changed for the top
~~~~~~~~~~~~~~~~~~~~~~~~

A part with ECO 1 reads ``views/cardigan_seq_eco1/`` or
``views/cardigan_seq_1200_eco1/``. Footprint, pins, port budgets and the test
sequence are the grade's. The mean ``core_clk`` arrival moves 2.2 to 3.0 ps
later, which those views carry, and the power falls as below. The document
"Cardigan-SEQ integration", section "ECO 1: coefficient bank clock gates",
gives the details.

Figures of the ECO levels
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``cardigan_seq_eco1``
     - ``cardigan_seq_1200_eco1``
   * - Power per mode at TT (workload, idle, shift, capture)
     - workload 103 / 110 mW, idle 61 / 63 mW
     - 81.9, 57.1, 51.0, 54.6 mW
     - 85.3, 59.3, 51.1, 54.4 mW
   * - Setup at SS, func
     - >= 0
     - +19.3 ps
     - +21.3 ps
   * - Hold at FF, func
     - >= 0
     - +12.5 ps
     - +7.1 ps
   * - Insertion, skew
     - 350 ps, 80 ps
     - 266.8 ps, 34.7 ps
     - 269.2 ps, 32.0 ps
   * - Banks and gates' clock pins at SS
     - +-120 ps
     - -38 to -46 ps, -91 to -95 ps
     - -37 to -44 ps, -88 to -92 ps
   * - Static drop
     - 2%
     - 0.81%
     - 0.42%
   * - Coverage, lines and branches
     - 90%
     - 99.60%, 99.49%
     - 99.60%, 99.49%
   * - Mutants, all and control
     - 85%, 70%
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The figures come from the whole sign-off and own checks of the ECO layout runs
``signoff_eco1`` and ``g1200_eco1`` (``runs/eco1.rst``), whose sign-off
figures and power per mode the rebuild of the release repeated; coverage and
mutants there count the bank gate bench too, and the release runs, which count the main bench alone, gave 99.60% of
lines and 98.97% of branches with the same mutant scores. Every power figure
includes the banks and is an estimate.

Open
~~~~

``make check-gates`` fails on the ECO levels, because the locked clock-gate
testbench knows no unit for the bank gates; it stands in ``signoff/pending``.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   ln -s /var/cache/cardigan-seq/build build     # any folder with about 40 GB free
   make signoff                                  # both grades, then ECO 1 on each, with the own checks
   signoff run signoff/cardigan_seq.toml --release
   signoff run signoff/cardigan_seq_1200.toml --release
   signoff run signoff/cardigan_seq_eco1.toml --release
   signoff run signoff/cardigan_seq_1200_eco1.toml --release

``make signoff`` runs ``make ECO=eco1 power-modes`` and the power bounds on
each ECO level among its own checks.

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The idle bounds of the ECO levels would not catch one gate left open (60.0
  and 62.5 mW against 61 and 63 mW); the bank gate bench catches an enable
  held high.
* The bank branch's root buffer, bypassed by the ECO, stays placed and drives
  nothing (about 0.01 mW), since the placement is frozen.
* The proof of the patched against the frozen RTL covers the residue lane
  alone, and its bank model cannot see an extra clock edge; the bank gate
  bench can.
* The testbench's ``resets`` run pulses the core reset in the same cycle for
  off = 0 and off = 1 where the call falls past the quarter point.
* The weaknesses of release 1.2 below still hold for all four levels.


Release 1.2
-----------

Release 1.2 signs speed grade 1200 off and releases both grades again. The
layouts, the RTL and the limits are those of release 1.1; the testbench's
core-clock wait and the power-mode bench changed, and with them nothing that
the layout is built from.

The release is commit 35ceedf. A clean checkout, placed beside the locked
limits, rebuilt both grades with ``make signoff`` (at commit c14e4f3, whose
build inputs are those of 35ceedf; the later commits change documents, the
tools' README and a log line of the power-mode bench). Both ended in SIGNOFF
PASS with 31 checks, every own check passing and nothing pending, and every
recorded figure as in release 1.1. With the checkout at 35ceedf, both release
runs on that build (``signoff run signoff/cardigan_seq.toml --release`` and
``signoff run signoff/cardigan_seq_1200.toml --release``) ended in SIGNOFF
PASS: 31 checks each, all 12 faults caught, record and lock met. The runs are
recorded in ``runs/release_r3.rst``.

What changed
~~~~~~~~~~~~

* The testbench's ``wait_core(n)`` ends a quarter cycle after a falling edge
  of ``core_clk``, after the call, at any period and at any phase of the call.
  ``wait_core(0)``, which the ``resets`` run calls at any phase, ends at the
  next quarter point not yet passed; in release 1.1 it computed a negative
  delay when called more than a quarter cycle after a falling edge, which
  stopped grade 1200's bench, coverage, mutant and netlist runs. A negative
  count or a delay that is not positive stops the run with ``$fatal``, naming
  the call and the time (design review R33). At 941.176 ps the bench runs as
  before, line for line.
* ``make bench-periods``, in CI, runs the ``resets`` run on the RTL at nine
  periods from 0.80 to 1.00 ns; all nine pass, where release 1.1's bench
  passed only at 941.176 ps.
* The power-mode bench takes ``core_clk`` from the grade's period, as the main
  bench does, so ``make power-modes GRADE=cardigan_seq_1200`` simulates the
  idle mode at 833.333 ps: 111.3 mW, against 103.4 mW at the released period.
  Its wait to the power window has the same guard. The released grade's four
  figures are unchanged.
* Grade 1200's four pending rows are gone; nothing is pending in either grade.
* The cell check gives the LVT share beside the SLVT share, and the
  equivalence job reaches the kit's Liberty files through the kit setting.

Figures of both grades
~~~~~~~~~~~~~~~~~~~~~~

Every figure of the table of release 1.1 holds for both grades, from the
release runs of 1.2 and the own checks of the same rebuild. Added or changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - ``cardigan_seq``, run ``signoff``
     - ``cardigan_seq_1200``, run ``g1200``
   * - Coverage, lines and branches
     - 90%
     - 99.60%, 98.97%
     - 99.60%, 98.97%
   * - Mutants, all and control
     - 85%, 70%
     - 29 of 30 (96.7%), 19 of 20 (95.0%)
     - 29 of 30 (96.7%), 19 of 20 (95.0%)
   * - LVT share
     - reported
     - 10.60% (5,540 cells)
     - 14.67% (7,877 cells)
   * - Power per mode at TT (workload, idle, shift, capture)
     - reported
     - 122.6, 103.2, 55.4, 56.4 mW
     - 131.8, 111.3, 55.5, 56.6 mW

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   ln -s /var/cache/cardigan-seq/build build     # any folder with about 40 GB free
   make signoff                                  # both grades to GDS, views, sign-off, own checks
   signoff run signoff/cardigan_seq.toml --release
   signoff run signoff/cardigan_seq_1200.toml --release
   make power-modes                              # power per mode, released grade
   make power-modes GRADE=cardigan_seq_1200      # and grade 1200

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The router's own timer reads slew on resistive nets far below extraction,
  so the slew ECO reads them in OpenROAD after routing.
* The latest unscheduled sink arrives at 264 ps (266 ps in grade 1200), over
  the plan's 230 ps.
* The locked clock-gate testbench runs ``core_clk`` at 941 ps in both grades;
  it judges the gates against activity, not timing.
* The weaknesses of release 1.0 below still hold for both grades.

Release 1.1
-----------

Release 1.1 adds speed grade 1200 beside the released grade. A faster part
pairs the block with a converter at 9.6 GS/s, so the level
``cardigan_seq_1200`` runs ``core_clk`` at 833.333 ps (1.2 GHz) from the frozen
RTL, in the released outline with the released pins and macro places. The
released grade ``cardigan_seq`` at 1.0625 GHz keeps building from the same
commit with the same layout.

The release is commit d25646b. A clean checkout, placed beside the locked
limits, rebuilt both grades with ``make signoff`` (at commit 9702c84, whose
build inputs are those of d25646b; the later commit only completes the list
of files that the offset fault copies). The released grade's release run
(``signoff run signoff/cardigan_seq.toml --release``) ended in SIGNOFF PASS
with 31 checks, all 12 faults caught and the record and lock met, and its
figures equal those of release 1.0. Grade 1200's release run ended in SIGNOFF
FAIL on bench, coverage, mutants and gatesim alone, the four listed misses of
the testbench's ``resets`` run at 833.333 ps (below). Its other 27 checks
passed, all 12 faults were caught and its record and lock were met. Grade
1200 is released with those misses and is not signed off. The run is recorded
in ``runs/release_r2.rst``.

What changed
~~~~~~~~~~~~

* One table, ``constraints/grades.txt``, sets the core period of each grade.
  The functional, shift and capture constraints, the layout flow, the crossing
  and reset bounds and the bench's period (through the grade's design
  description, ``designs/cardigan_seq_1200.json``) all read it, and
  ``GRADE=cardigan_seq_1200`` takes every make target to the grade, which
  builds in ``build/g1200/``.
* ``signoff/cardigan_seq_1200.toml`` judges layout run ``g1200`` in the three
  modes at SS, TT and FF against the grade's locked limits. Both grades share
  ``signoff/common.toml`` (macros, inserted scan, crossings, the faults of the
  RTL's own checks), and each has the faults of the layout checks on its own
  layout. ``make signoff`` rebuilds and judges both grades, and CI places the
  grade and runs its early sign-off.
* The grade is synthesized against its period, and the repair after the tree
  takes LVT where it needs it. Its grid puts the M6 and M7 straps at 2.7 um,
  which halves its static drop, and its repair keeps a 10% slew margin.
* The flow ends with a slew ECO on the routed database: OpenROAD reads the
  extracted layout, and drivers that leave a load over 90% of the slew limit
  take the next faster threshold voltage in place. It swaps two cells in run
  ``g1200`` and none in run ``signoff``.
* The offset table judges every offset as built at each corner and gives hold
  at FF and setup at SS on both sides of each scheduled sink. The cell check
  splits the hold buffers by shift, capture and functional paths and counts
  those on the accumulator inputs, and holds SLVT to the project's own budget
  of 20%.
* The kit platform and the sign-off helper are set once in the Makefile and
  passed to every script, and ``make help`` lists every target.
* The grade's views stand in ``views/cardigan_seq_1200/``; the released views'
  constraints were rewritten from the grade table with the same timing.

Figures of both grades
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``cardigan_seq``, run ``signoff``
     - ``cardigan_seq_1200``, run ``g1200``
   * - Setup at SS
     - no negative slack in any mode
     - +19.3 ps (``func``), +835.9 ps (test modes)
     - +21.3 ps (``func``), +709.8 ps (test modes)
   * - Hold at SS, TT and FF
     - no negative slack in any mode
     - +12.6 ps (``func``), +12.8 ps (test modes), at FF
     - +7.2 ps (``func``), +12.2 ps (test modes), at FF
   * - ``core_clk`` insertion delay, skew
     - at most 350 ps, 80 ps
     - 263.9 ps, 34.7 ps
     - 266.2 ps, 32.0 ps
   * - Scheduled offsets
     - within +-120 ps
     - 16 bank clocks, built -42 to -44 ps at SS
     - 16 bank clocks, built -40 to -43 ps at SS
   * - Hold buffers
     - under 10% of cell area
     - 3.18% (shift 0.95%, capture 0.17%)
     - 3.22% (shift 1.03%, capture 0.11%)
   * - SLVT share
     - at most 32% (own budget 20%)
     - 0.87%
     - 0.79%
   * - Static IR drop
     - at most 2% per rail
     - 1.75% VDD, 1.64% VSS
     - 0.93% VDD, 0.91% VSS
   * - Cells, utilization
     - about 50,000
     - 46,170 synthesized, 52,266 placed, 58.9%
     - 47,926 synthesized, 53,709 placed, 59.4%
   * - Power at the workload, TT
     - reported
     - 122.8 mW
     - 132.0 mW
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.6% and 99.0%; 97% and 95%
     - open (below)

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   ln -s /var/cache/cardigan-seq/build build     # any folder with about 40 GB free
   make signoff                                  # both grades to GDS, views, sign-off, own checks
   signoff run signoff/cardigan_seq.toml --release
   signoff run signoff/cardigan_seq_1200.toml --release
   make power-modes GRADE=cardigan_seq_1200      # the grade's power per mode

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Grade 1200 is not signed off. The locked testbench's ``resets`` run fails
  at 833.333 ps in the bench, coverage, mutant and netlist checks, because its
  ``wait_core(0)`` computes a negative delay when called more than a quarter
  cycle after a falling edge of ``core_clk``. The RTL is not involved; the
  fix belongs to the testbench. The four checks stand on the pending list.
* The router's own timer reads slew on resistive nets far below extraction,
  so the slew ECO reads them in OpenROAD after routing.
* Grade 1200's idle power is simulated at the released period, since the
  modes' bench fixes ``core_clk``.
* The latest unscheduled sink of grade 1200 arrives at 266 ps, over the plan's
  230 ps.
* The weaknesses of release 1.0 below still hold for both grades.

Release 1.0
-----------

Release 1.0 is the first hand-off of Cardigan-SEQ to chip integration: the
settling and input-history equalizer of one interleaved RF-sampling ADC, one
flat block in ASAP7 at 1.0625 GHz, routed to GDS with its 24 SRAM macros and
signed off in the functional, scan shift and scan capture modes at SS, TT
and FF. Chip integration places it four times, once per channel.

The release is commit 8ec8261 of the repository. Its layout is layout run
``signoff``, which ``make signoff`` rebuilds from the committed files. A clean
checkout of that commit, placed beside the locked limits, was rebuilt with
``make signoff`` and then judged by the release run of the sign-off command
(``signoff run signoff/cardigan_seq.toml --release``), which ended in SIGNOFF
PASS with 31 checks passing, all 12 planted faults caught, the recorded
figures met and nothing pending. The figures below come from that run and the
own checks of the same rebuild, and equal those of the whole sign-off of
commit 2606e8a, the last commit that changed a file of the build.

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - RTL, one module per file, and the simulation models of the two macros
       and the clock-gate cell
     - ``rtl/``, ``models/``
   * - Reference model and self-checking testbench (ten runs), four-state
       reset check, clock-gate testbench
     - ``tb/``
   * - Constraints of the three modes
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
   * - Synthesis, floorplan, power grid, scan, clock tree, offsets, routing
     - ``flow/`` (settings and scripts by stage), ``tools/`` (the make
       includes and the synthesis script)
   * - Sign-off configuration, locked limits and the recorded figures
     - ``signoff/``, ``runs/signoff.csv``
   * - Abstract, timing views of every mode and corner, the top's
       constraints
     - ``views/`` (committed), rebuilt by ``make views``
   * - GDS (banks empty), routed DEF, netlists with and without physical
       cells, SPEF of each corner
     - ``build/views/``, built by ``make views``
   * - Specification, interface specification, floorplan and clocking,
       integration notes, clock offsets, design review
     - ``doc/``
   * - Run table, run records and the worst paths of the release layout
     - ``runs/``

Figures
~~~~~~~

Every figure below is from the release run or the own checks of its rebuild.
The banks have typical-only timing and power views, so every timing, power and
drop figure that involves them is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - Throughput
     - 8 samples per cycle
     - 8 (bench run ``workload``)
   * - Cells
     - about 50,000, at most 100,000
     - 46,170 after synthesis; 52,266 placed with taps, port and tree
       buffers and hold buffers
   * - Outline
     - die at most 20,913.6 um2, 1.5:1
     - 176.04 x 118.80 um (20,913.55 um2); 58.9% of the core used
   * - Setup at SS
     - no negative slack in any mode
     - +19.3 ps (``func``), +835.9 ps (``shift`` and ``capture``)
   * - Hold at SS, TT and FF
     - no negative slack in any mode
     - +12.6 ps (``func``), +12.8 ps (``shift`` and ``capture``), both at FF
   * - ``core_clk`` insertion delay
     - at most 350 ps at every sink, offsets included
     - 263.9 ps over 10,598 sinks (own clock tree check)
   * - Skew among unscheduled sinks
     - at most 80 ps
     - 34.7 ps (own clock tree check)
   * - Scheduled offsets
     - within +-120 ps
     - 16 coefficient-bank clocks, planned -50 ps, built -42 to -44 ps
   * - Hold buffers
     - under 10% of cell area
     - 3.18% (3,257 buffers)
   * - SLVT share
     - at most 32% of cells
     - 0.87% of cells
   * - Static IR drop
     - at most 2% per rail
     - 1.75% (``VDD``, 12.3 mV)
   * - Routing
     - signals on M1 to M7, no violation
     - 0 router violations, DRC clean beyond the stock markers, LVS clean
   * - Coverage
     - 90% lines and branches
     - 99.6% and 99.0%
   * - Mutants
     - 85% of all, 70% of control
     - 29 of 30 (97%) and 19 of 20 (95%)
   * - Power at the workload, TT
     - reported
     - 122.8 mW, of which 98.7 mW in the banks (59.5 mW from their Liberty
       views and 39.2 mW from the specification's 1.2 mW per 64x28 and 2.5 mW
       per 64x64 bank)

The own checks passed on the same layout: scan shift through all 16 chains and
one capture cycle, the four-state reset check, the clock-gate testbench, the
clock tree, the offset table, cells and utilization, and the views check in
every mode and corner. The worst paths of each mode, by class, are in
``runs/worst_paths.rst``.

What limits timing
~~~~~~~~~~~~~~~~~~

At SS the functional mode is limited by the carry of the history inversion as
it fans out into the correction products (+19.3 ps), then by the coefficient
unit's product sequencer (+22.0 ps) and the look-ahead sum of the history
inversion (+22.7 ps). Hold at FF is limited by the register port's inputs
(+12.6 ps) and by scan paths between neighbouring flip-flops (+12.8 ps), which
repair pads alike in all three modes. The test modes have over 800 ps of setup
to spare.

Known weaknesses
~~~~~~~~~~~~~~~~

* The latest unscheduled ``core_clk`` sink arrives at 264 ps, over the plan's
  budget of 230 ps, so a later late offset can be at most 86 ps rather than
  120 ps. No late offset is used.
* Two mutants survive the sign-off bench: an adaptation lane's clock gate with
  its test enable stuck at 1, which the clock-gate testbench catches, and an
  inverted load condition of lane 1's bank select, which is equivalent under
  the shadow-set assertion of that testbench.
* The capture cycle is simulated for one random pattern per seed and compared
  with a functional clock edge of the same netlist. There are no ATPG patterns
  and no fault coverage figure.
* The reset pins' bound cannot be held in a timing view, and the exceptions
  between ``core_clk`` and ``reg_clk`` in the top's constraints name whole
  clocks. The integration notes say how the top must treat both.
* Power figures are zero-delay simulations without glitches, and the banks'
  power is their Liberty clock energy plus the specification's figures.
* The accumulator banks get no scheduled offset. Hold repair pads their
  inputs instead.
* The history inversion's Q saturation branch cannot be reached and stays
  uncovered.

Not covered
~~~~~~~~~~~

No silicon exists. The banks are the platform's fakeram and fakeregfile views,
empty in the GDS, with typical-only timing and power. ASAP7 has no antenna
rules and no LVS deck beyond a trace of the GDS's metal to the cells' pins,
which the sign-off command runs. The top-level timing of four instances has
not been run.

Rebuilding
~~~~~~~~~~

From a clean checkout, with the tools that the tools' README (in ``tools/``)
lists and the sign-off command installed:

.. code-block:: sh

   ln -s /var/cache/cardigan-seq/build build     # any folder with about 30 GB free
   make signoff                                  # every stage to GDS, the views, sign-off, own checks
   signoff run signoff/cardigan_seq.toml --release
   make power-modes                              # power per mode for the integration notes
   make ci                                       # what CI runs on every landing

The layout repeats exactly at the pinned thread counts, so the rebuilt views
equal the committed ones and the figures equal ``runs/signoff.csv``.
