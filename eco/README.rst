ECO 1: coefficient bank clock gates
===================================

The 16 coefficient banks (``fakeram7_64x28``) ran on the ungated core clock,
and the bank view charges clock energy on every edge whatever ``ce_in`` is.
ECO 1 gives each bank its own clock gate (``seq_clock_gate``), enabled by the
same expression that drives the bank's ``ce_in``, so that a bank is clocked
only in the cycles in which it is accessed. The test enable of these gates is
tied low: the banks are on no scan chain and their chip enables are low while
``scan_en`` is high, and in capture each gate follows its chip enable as in
function.

The register-transfer level in ``rtl/`` stays frozen, and so do the
constraints and the grades' flow scripts, so ``make`` still rebuilds both
grades' signed-off layouts. The change lives here:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``coef_bank_gates.patch``
     - The RTL change, to ``seq_residue_lane.sv`` alone
   * - ``eco.mk``
     - ``make eco-rtl`` writes the patched copy to ``build/eco1/rtl``;
       ``ECO=eco1`` takes the bench, synthesis, layout and own checks to the
       ECO level of the grade that ``GRADE`` names
   * - ``power.mk``, ``power_targets.txt``
     - The ECO levels' power bounds on the whole workload run, the stream and
       idle, and ``make ECO=eco1 check-power``

The layout change is ``flow/eco_gates.tcl``, run by ``make ECO=eco1
layout-gates`` on a copy of the grade's routed database after its slew ECO.
It finds the banks, their clock pins and the clock tree by query. An ICG takes
longer than a clock buffer, so the stage first moves the bank branch up the
tree: of a bypass, a lift of the branch's root buffer onto the net above its
driver, and a new buffer on that net that feeds the branch alone, it keeps the
move that lets the gates bring the banks back to their arrivals as built,
counting three times any picosecond by which it moves the registers' clocks.
Each bank then takes the gate cell and form that come closest to its arrival
as built: after its leaf clock buffer, ahead of it, or in its place, with the
gate's clock one level up the tree. The gates go into the fill nearest each
bank's clock pin, with every other cell locked, and the nets whose pins changed
or that a new cell obstructs are rerouted.

Each ECO is a sign-off level of its own, ``cardigan_seq_eco1`` and
``cardigan_seq_1200_eco1``, with the same limits as its grade and a
``[frozen]`` table whose start is the grade's signed-off layout. The record of
the change and its figures is ``runs/eco1.rst``.

ECO 2: output clamp and metal revision on the compact derivative
================================================================

ECO 2 changes the compact derivative's function in the metal layers alone.
Every output slot leaves the block as max(value, -8191), so that the
down-converter can negate it, and the identifier reads 0x53455102. The base
layers stay as the derivative's signed-off layout (run ``compact``) has them,
and the logic is built from the spare cells that its base carries.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``output_clamp.patch``
     - The RTL change, on top of ECO 1's copy: the clamp after the output
       registers in the top level, and the revision byte in the register
       decode's read multiplexer. ``make eco2-rtl`` writes
       ``build/eco2/rtl``
   * - ``eco2_cones.sv``, ``eco2_cones.sdc``
     - The changed cones over the nets that the layout already has, which
       ``make eco2-cones`` synthesizes onto the spare kinds alone
   * - ``eco2_spare_map.csv``
     - The mapping of those cones onto spare cells, written by
       ``scripts/eco2_plan.py`` (``make eco2-map-update``) and applied by
       ``flow/eco2_spares.tcl``

``GRADE=cardigan_seq_compact ECO=eco2`` takes the targets to the level
``cardigan_seq_compact_eco2`` in ``build/compact/eco2``. ``make layout-spares``
applies the mapping to a copy of the derivative's routed database, holds every
other net as a special net while the router lays the changed ones, and splices
their wiring back (``scripts/eco2_def.py``). ``make eco2-wires`` checks that
no other net's wiring changed. The record of the change is ``runs/eco2.rst``.
