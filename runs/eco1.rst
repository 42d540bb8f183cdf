ECO 1: coefficient bank clock gates, runs signoff_eco1 and g1200_eco1
=====================================================================

Cause
-----

``make power-modes`` of release 1.2 gave 103.2 mW idle against 122.6 mW on the
workload at 1.0625 GHz (111.3 and 131.8 mW at 1.2 GHz). Of the idle figure,
48.8 mW was the banks' Liberty power, and nearly all of it came from the clock
pins of the 16 coefficient banks: the ``fakeram7_64x28`` view charges 1.345 pJ
on every clk edge whatever ``ce_in`` is, and the banks ran on the ungated core
clock. That is 2.86 mW a bank at 1.0625 GHz and 3.23 mW at 1.2 GHz.

Patch
-----

``eco/coef_bank_gates.patch`` changes ``seq_residue_lane.sv`` alone. Each bank
gets a ``seq_clock_gate`` whose enable is the bank's own chip enable
(``bank_a_ce``, ``bank_b_ce``), the net that already drives ``ce_in``. The test
enable is tied low, because the banks are on no chain and their chip enables
are low while ``scan_en`` is high. ``make eco-rtl`` applies the patch to a copy
of ``rtl/`` in ``build/eco1/rtl``; ``rtl/`` itself is unchanged.

Synthesis of the patched copy keeps every register of the frozen netlist
(``registers.tsv`` byte for byte the same in both grades) and adds the 16
gates, each with its enable on the bank's ``ce_in`` net and its test enable on
a tie cell. Equivalence of that netlist with the patched RTL passed in 14 s
and 18 s. The patched RTL was proved against the frozen RTL with the bank and
clock-gate models in place (``make eco-prove``, 7,104 paired bits including
the 3,584 bank word bits, all proved in 23 s). The equivalence checker refused
the patched reference and gave no answer on a gate-level copy within 1,145 s,
so this proof runs in Yosys and covers the residue lane with every input free,
after checking that it is the only source that differs. With bank A's gate on
bank B's enable the same proof fails on 1,876 points, all of them bank A's
(``make eco-prove-bad``).

ECO stage
---------

``make ECO=eco1 layout-gates`` runs ``flow/eco_gates.tcl`` on a copy of the
grade's routed database, after its slew ECO, as a layout run of its own
(``signoff_eco1``, ``g1200_eco1``). The final stage, the slew ECO and the GDS
merge follow as for the grades.

The script finds the 16 banks by their macro, and for each one the leaf buffer
on its clock pin. A gate between that buffer and the pin would make the bank
30 ps late with the best gate cell and 175 ps late with the RTL's RVT
``ICGx1`` (placement estimates), so each gate goes ahead of the leaf buffer
instead, with its clock taken one level up the tree, and the cell
of ``ICGx1`` to ``ICGx5`` (RVT or SLVT) that comes closest to the bank's
arrival as built is kept. That was ``ICGx3`` or ``ICGx4`` in SLVT for every
bank, and it still left the banks about 20 ps late at SS, because the gate
takes 21 ps where the wire to the leaf buffer took 5. So one buffer of the bank
branch is bypassed: of the buffers above the gates that clock every bank, the
script tries each and keeps the one that brings the banks closest to their
built arrivals, counting three times any delay that the move adds to the
registers. Both grades bypass the branch's root buffer
(``bank_clock_012982__root``, ``bank_clock_012980__root``), whose load moves
onto the register tree's root net. The buffer stays placed, as the frozen
placement requires, and drives nothing; it costs about 0.01 mW.

.. code-block:: text

   eco_gates: no bypass: banks 21.2 ps from their arrivals as built on average, registers +0.0 ps
   eco_gates: bypass of clkbuf_0_bank_clock_012982_: banks 17.4 ps from their arrivals as built on average, registers +0.0 ps
   eco_gates: bypass of bank_clock_012982__root: banks 13.5 ps from their arrivals as built on average, registers +3.4 ps
   eco_gates: bypass of clkbuf_0__012982_: banks 132.0 ps from their arrivals as built on average, registers +27.6 ps

The figure that these lines give as the banks' distance is the score, which
includes the penalty: for the root buffer it is 3.3 ps of mean bank error
plus three times the registers' 3.4 ps. The last candidate, the register
tree's own root buffer, clocks every bank too, and its bypass would move the
whole tree onto the clock mux.

Each gate and its tie go side by side into the row span of fill nearest the
bank's clock pin, and only the fill under them is taken out. A first version
cleared a window of fill around each pin and let legalization place the new
cells; two gates landed 14 and 28 um away, and lane 4's bank B came out 17 ps
late, beyond the offset check's 15 ps. Every other cell is locked, and
legalization afterwards must move nothing. The nets whose pins changed (50)
and every net with a wire or via on M1 or M2 over a new cell are rerouted
incrementally, the fill is inserted again in what is left of the span, and
supplies are connected.

.. code-block:: text

   eco_gates: 16 gates, 32 cells added, 194 fill cells removed, 9 inserted
   eco_gates: 50 nets with changed pins and 62 obstructed nets rerouted, 0 router violations

Grade 1200 gave 183 fill cells removed, 6 inserted, and 50 and 70 nets
rerouted. The slew ECO found no driver over its bound in either run.

Sign-off's placement comparison counts no fill cell as changed, so the
``[frozen]`` table has no exception: one for ``FILLER_*`` failed as matching
nothing. Its figures are 32 cells added and none removed, resized or moved in
both grades, with 104 nets rerouted in the released grade and 118 in grade
1200.

Before and after
----------------

The grade's figures are those of release 1.2 (runs ``signoff`` and
``g1200``). The ECO's come from the whole sign-off and own checks of runs
``signoff_eco1`` and ``g1200_eco1`` in the working tree; a clean checkout's
``make signoff`` rebuilt both ECO layouts byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``cardigan_seq``
     - ``cardigan_seq_eco1``
     - ``cardigan_seq_1200``
     - ``cardigan_seq_1200_eco1``
   * - Power, workload (mW)
     - 103 / 110
     - 122.59
     - 81.88
     - 131.84
     - 85.25
   * - Power, idle (mW)
     - 61 / 63
     - 103.23
     - 57.14
     - 111.33
     - 59.27
   * - Power, shift (mW)
     - reported
     - 55.38
     - 51.04
     - 55.46
     - 51.12
   * - Power, capture (mW)
     - reported
     - 56.44
     - 54.55
     - 56.55
     - 54.39
   * - Setup at SS, func / shift and capture (ps)
     - >= 0
     - +19.3 / +835.9
     - +19.3 / +835.9
     - +21.3 / +709.8
     - +21.3 / +709.8
   * - Hold at FF, func / shift and capture (ps)
     - >= 0
     - +12.6 / +12.8
     - +12.5 / +12.8
     - +7.2 / +12.2
     - +7.1 / +12.2
   * - ``core_clk`` insertion at SS (ps)
     - 350
     - 263.9
     - 266.8
     - 266.2
     - 269.2
   * - Skew among unscheduled sinks (ps)
     - 80
     - 34.7
     - 34.7
     - 32.0
     - 32.0
   * - Bank offsets at SS / FF (ps)
     - +-120
     - -42 to -44 / -25 to -26
     - -38 to -46 / -22 to -27
     - -40 to -43 / -24 to -26
     - -37 to -44 / -22 to -27
   * - Gate clock pins at SS / FF (ps)
     - +-120
     -
     - -91 to -95 / -54 to -57
     -
     - -88 to -92 / -53 to -56
   * - Hold buffers (share of cell area)
     - 10%
     - 3.18% (3,257)
     - 3.18% (3,257)
     - 3.22% (3,351)
     - 3.22% (3,351)
   * - SLVT / LVT (share of cells)
     - 32% / reported
     - 0.87% / 10.60%
     - 0.90% / 10.59%
     - 0.79% / 14.67%
     - 0.82% / 14.66%
   * - Static drop
     - 2%
     - 1.75%
     - 0.81%
     - 0.93%
     - 0.42%
   * - Frozen: cells added / removed / resized / moved
     -
     -
     - 32 / 0 / 0 / 0
     -
     - 32 / 0 / 0 / 0
   * - Frozen: nets rerouted
     -
     -
     - 104
     -
     - 118
   * - DRC / LVS / router violations
     - clean
     - clean / clean / 0
     - clean / clean / 0
     - clean / clean / 0
     - clean / clean / 0
   * - Lines / branches covered
     - 90%
     - 99.60% / 98.97%
     - 99.60% / 99.49%
     - 99.60% / 98.97%
     - 99.60% / 99.49%
   * - Mutants, all / control
     - 85% / 70%
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

The ECO levels' coverage and mutant figures count the bank gate bench beside
the main bench. The one control survivor is the lane-1 bank-select load of the
earlier releases, which neither bench catches and which is held equivalent
under the shadow-set assertion. Of the mutants drawn, three touch the new
gates or bank clocks, and the gate bench kills each of them on its own. The
SLVT cells added are the 16 gates.

Power per mode is from ``make ECO=eco1 power-modes`` at TT, and includes the
specification's fixed figure of 1.2 mW for each coefficient bank and 2.5 mW for
each register-file bank (39.2 mW a block), so every power figure is an
estimate. Idle, the 16 banks' clock power is gone (45.7 mW and 51.7 mW), and
each bank's clock pin toggles not at all. On the workload the plan expected the
eight active banks to be read in every cycle, but in the measuring window the
bank A banks are idle and each bank B is clocked in 22.9% of the cycles (20.9%
at 1.2 GHz), exactly the cycles in which its ``ce_in`` is high, so the workload
comes out 21 to 25 mW under its bound. Shift saves 4.3 mW, because the banks no
longer see the scan clock; in capture, 9 of the 16 banks still take the pulse.
The 16 gates cost 0.01 to 0.02 mW. Logic and the rest of the clock tree take
the same power as in the grade in every mode.

Static drop fell with the banks' Liberty power, from 1.75% to 0.81% in the
released grade and from 0.93% to 0.42% in grade 1200.

Offsets
-------

The offset tables ``doc/offset_table_eco1.rst`` and
``doc/offset_table_1200_eco1.rst`` give every bank as built after the ECO and
every gate's clock pin, each with the paths that it serves. The banks are
built at -38 to -46 ps at SS and -22 to -27 ps at FF in the released grade
(-37 to -44 and -22 to -27 in grade 1200), against -50 ps planned and -42 to
-44 ps before the ECO. The gates' clock pins are early points of their own,
91 to 95 ps ahead of the mean at SS and 54 to 57 ps at FF (88 to 92 and 53 to
56 in grade 1200). Their enables keep at least 131 ps of hold at FF and 215 ps
of setup at SS as built (135 and 203 in grade 1200), so no enable needs a hold
buffer.

What failed or went unchecked
-----------------------------

* ``make check-gates`` fails on both ECO levels. The locked clock-gate
  testbench binds to every ``seq_clock_gate`` and maps each to one of its ten
  units, so it fails the 16 bank gates as belonging to none (16 errors); the
  ten units' own gates are judged as before. It stands in
  ``signoff/pending``, and ``make ECO=eco1 check-bank-gates`` judges the bank
  gates.
* One open gate would still pass the idle bounds: 57.14 + 2.86 = 60.0 mW
  under 61 at 1.0625 GHz, and 59.27 + 3.23 = 62.5 mW under 63 at 1.2 GHz. The
  bounds allowed 1 mW for the gates, which cost almost nothing. Two open gates
  fail, and the gate bench catches an enable held high.
* The patched-against-frozen proof covers the residue lane; three proofs of
  the whole block gave no answer within 30 minutes each. The other sources are
  checked to be the same text.
* The bank model ignores a clock edge with ``ce_in`` low, so that proof would
  not see an extra edge; the gate bench does.
* The bank gate bench counts in the ECO levels' coverage and mutants but not
  at a release, where the main bench alone must meet the bars.
* The bypassed root buffer of the bank branch stays on the clock and drives
  nothing.

The stage on the layouts with the reset fix
-------------------------------------------

The layouts with the reset fix (``runs/resets.rst``) grew new clock trees,
and the stage as it stood left the banks of both ECO levels outside the offset
plan: built -30 to -38.5 ps at SS in the released grade and -20 to -28 ps in
grade 1200, against -50 ps within 15 ps. On grade 1200 it also bypassed
``clkbuf_2_0_0``, a buffer above the registers as well as the banks, because
its score counted only a move that made the registers later; the registers
came 9 ps earlier, and three write data pins of lane 7's bank B missed hold by
2.6 ps at FF.

On both new trees the bank branch's root buffer hangs on a net of the register
tree: ``clknet_0`` after the root buffer in the released grade, whose clock
root stands at the west edge 54 um from the banks, and ``clknet_2_0_0`` in
grade 1200. Below the branch root, one buffer a group of banks and one leaf
buffer a bank reach the clock pins. An ICG in SLVT takes 15 ps or more longer
than the leaf buffer it stands beside, in every form, so the banks can only
come back if the branch as a whole comes earlier.

Each attempt ran the stage on both grades' routed databases (placement
estimates, banks' mean distance from their arrivals as built with the gates
in, before any move):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Released grade
     - Grade 1200
   * - Gate in the leaf buffer's place, driving the bank's clock pin
     - 15.5 ps late
     - 15.2 ps late
   * - Gate beside the bank, clock taken two levels up
     - 41.0 ps late: every gate hangs a wire on the branch root's net
     - 18.6 ps late
   * - Gate beside the group buffer, standing in for it on the bank's path
     - 28.0 ps late: the root net's wire grows with every gate
     - 17.8 ps late
   * - Lift of the branch root onto the net above its driver
     - not kept: the clock mux then drives the branch root, registers +8.7 ps
     - banks 5.5 ps early, registers +2.2 ps; offset check PASS, -45.9 to
       -54.2 ps at SS
   * - New buffer on that net feeding the branch root, chosen after the gates
     - BUFx3, banks 8.4 ps late, registers +0.3 ps; offset check PASS, -40.4
       to -44.3 ps
     - BUFx6f, banks 6.8 ps late, registers +0.3 ps; offset check FAIL, one
       bank at -31.6 ps
   * - The move chosen first, judged by how close each bank can then come
       with its own gate, and the gates chosen after it (the stage as it
       stands)
     - BUFx3 branch buffer kept (banks 8.8 ps from as built with their gates,
       registers +0.3 ps)
     - lift kept (banks 0.4 ps from as built, registers +2.2 ps): each bank
       takes a gate ahead of its leaf buffer

The last row is the stage as committed: each picosecond that a move shifts the
registers' mean arrival, earlier or later, counts three times in its score,
so a move that clocks the registers earlier is no longer free. On the released
grade the gates stand in the leaf buffers' places, and each leaf buffer stays
placed with its input on the gate's test-enable tie; on grade 1200 they stand
ahead of the leaf buffers. The first layout of the released grade with the
branch buffer failed the views check on one partially annotated clock net:
the buffer and its net had one name, and the timer read the net's internal
nodes in the parasitics as the buffer's pins. They are named apart
(33540c8), and the level was laid out again.

Both levels were laid out once with the stage as committed, and their whole
sign-off (with ``--record``) and own checks were run on those layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cardigan_seq_eco1``, ``signoff_eco1``
     - ``cardigan_seq_1200_eco1``, ``g1200_eco1``
   * - Sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Setup at SS, hold at FF
     - +30.2 ps, +12.4 ps
     - +29.8 ps, +11.3 ps
   * - Banks built at SS / FF
     - -40.4 to -44.3 / -22.9 to -28.1 ps
     - -44.6 to -51.9 / -26.5 to -33.1 ps
   * - Gate clock pins at SS
     - -87.9 to -91.0 ps
     - -96.3 to -100.3 ps
   * - Registers' mean ``core_clk`` arrival in the views, against the grade
     - +0.1 to +0.5 ps
     - +1.6 to +1.8 ps
   * - Cells added, frozen table
     - 33 (16 gates, 16 ties, the branch buffer), frozen 5 of 5
     - 32 (16 gates, 16 ties), frozen 5 of 5
   * - Own checks
     - 12 of 12, power 146.68 / 57.24 / 81.83 mW (stream, idle, run)
     - 12 of 12, power 160.38 / 59.20 / 85.11 mW
   * - Views check
     - 0.48 ps better, 7.69 ps worse
     - 0.56 ps better, 9.62 ps worse

The first sign-off of grade 1200's ECO level on the new layout failed only
because its two hold rows in the pending list no longer matched a miss; the
rows went (beaed5d), and the sign-off was run again. One sign-off of the
released grade's ECO level was killed for memory with three sign-offs and two
power runs side by side, and was run again beside one other sign-off. The stage
repairs no hold on the routed database: neither level leaves a hold miss.
The offset check's release fault (``offsets_bank_late``) runs at a release,
and no release run was made.
