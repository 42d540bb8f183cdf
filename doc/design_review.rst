Cardigan-SEQ design review
==========================

The architecture was reviewed before design work, from the requirements and
the plan alone. Concrete cases were worked through the plan, and only faults
that a failing case could show were kept. A second reading of the plan added
R16 to R20, and writing the specification added R21 and R22. Closing the
layout in the capture mode, reading the offset table against the paths it
serves and testing the surviving mutants added R23 to R27. The plan for speed
grade 1200 (``core_clk`` at 1.2 GHz) was read the same way and added R28 to
R32. R33 was found after release 1.1 by the grade's own sign-off, not by a
reading of the plan. The plan of ECO 1 (clock gates on the coefficient banks)
was read the same way and added R34 to R39. R40 was found after release 1.3
in the released power figures themselves, and the plan's section on power at
the sustained workload, read the same way, added R41 to R44. The plan of the
compact derivative (``cardigan_seq_compact``, ECO 1's function in a die of at
most 16,730 um2) added R45 to R51, and the plan of ECO 2 (the output clamp
and the identifier's revision 2, made from the derivative's spare cells in the
metal layers alone) added R52 to R56. The plan of base revision B
(``cardigan_seq_compact_b``, ECO 2's function in a new base with spare
clusters beside the registers where late changes land) added R57 to R60. R61
was found after release 1.7 in the RTL of the reset synchronizers and the
register port, not by a reading of a plan. Each fault below is
fixed in the Cardigan-SEQ specification, the interface specification, the
constraints, the flow or the testbenches. The last column names the testbench
run (``+test=NAME``), the check or the layout run that covers it; runs are
listed in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A single active/shadow bit flipped at one edge. Blocks already past the
       bank address read bank A, but the bank mux passes B's capture register,
       and the history chain mixes old and new ``h`` for about 12 blocks.
     - The active set is a tag taken by each block at the input stage and
       carried with it. Every bank select, chain step, product and correction
       selects by the tag of its own block.
     - ``swap``
   * - R2
     - high
     - With one set of look-ahead products, a swap uses new ``h`` with old
       ``c_k``, ``M`` and ``Q`` for over 100 outputs while the products are
       recomputed.
     - Two full sets of ``h`` and ``c_k``. The shadow products are recomputed
       after each shadow write, and a swap waits while the sequencer is busy.
       ``STATUS`` shows busy and pending.
     - ``swap``
   * - R3
     - high
     - Clock gates closed during a synchronous reset leave the register bank,
       the sequencer and the adaptation lanes unreset.
     - Every gate enable includes its domain's reset, a busy term and a
       register-access term.
     - ``resets``; four-state reset check
   * - R4
     - high
     - Residue states that are never reset make every output unknown in a
       four-state simulation once correction is enabled.
     - Residue states, previous samples and carries are cleared by every
       block with correction off, which reset selects.
     - ``workload``; four-state reset check
   * - R5
     - high
     - A column of 16 coefficient banks does not fit the height, and the band
       west of it would be over 77% dense.
     - Banks A and B side by side in each lane's stripe, the coefficient band
       at 30% to 53% of the width, region densities in the floorplan document.
     - floorplan run, density map
   * - R6
     - medium
     - Halting a lane with two updates in flight lets the frozen write land
       after resume, over a row that software cleared.
     - A halt drains the read-add-write pipeline and clears the forwarding
       state before ``HALTED`` rises and the gate closes.
     - ``adapt``
   * - R7
     - medium
     - Forwarding only at distances 1 and 2 loses an update when a valid gap
       makes a read meet the write of the same row on one edge.
     - Every update in flight is forwarded by pipeline position, including a
       write on the same edge as the read.
     - ``adapt``
   * - R8
     - medium
     - A 16-bit hit count on a row hit every second cycle wraps after about
       123 us, shorter than one adaptation round.
     - The count saturates at 65,535, the row is frozen whole and a sticky
       flag per lane is set.
     - ``saturate``
   * - R9
     - medium
     - After a swap the shadow set holds the coefficients of two rounds back,
       so a partial round brings old rows back.
     - The interface specification states that the shadow after a swap is the
       previously active set and that every round rewrites it whole.
     - ``swap``
   * - R10
     - medium
     - A core reset between the core's acknowledge and the register side's
       sampling clears the held read data.
     - The core side holds its acknowledge and read data through a core reset
       until the request falls.
     - ``resets``
   * - R11
     - medium
     - A swap that toggles cannot be retried safely after a register-port
       reset during the request.
     - ``SWAP`` names the set to make active, so a repeat changes nothing.
     - ``resets``
   * - R12
     - medium
     - A late offset on a sink that already arrives late breaks the 350 ps
       insertion limit.
     - The latest unscheduled sink arrives by 230 ps, and the offset script
       caps every late offset at 350 ps less that sink's own arrival.
     - insertion-delay check on every routed run
   * - R13
     - medium
     - Four accumulator banks along one edge of a 54 um band leave 1 um for
       700 cells of adaptation logic each.
     - Each row of four spreads over about 75 um with 8 to 10 um of logic west
       of every bank.
     - floorplan run, density map
   * - R14
     - medium
     - Multiplier area taken to scale with the square of the coefficient
       width overstates the saving at 10 bits.
     - Linear scaling; ``COEF_WIDTH`` is chosen from the first synthesis.
     - trial synthesis record
   * - R15
     - low
     - The look-ahead skips the saturation of ``Y[b-1]``, so after a clip the
       carry can disagree with ``y_0`` to ``y_6`` of its block.
     - The specification states it with a worked example, and the model
       reproduces it.
     - ``clip``
   * - R16
     - high
     - Set A active, software writes the last history coefficient of B and
       commands a swap to B, which stays pending while the sequencer runs.
       The next round's first write lands in B and then goes live, and a
       shadow read just after the swap reads bank A while old blocks still
       use it.
     - Every ``COEF`` and ``HIST`` access waits until no swap is pending and
       no old-set block is in flight. A pending swap is also taken in invalid
       cycles, so the wait always ends.
     - ``swap``
   * - R17
     - medium
     - An accumulator read of a lane that was never halted waits for a grant
       that only a halt brings, and the single request in flight keeps the
       halt write out, so the port hangs until a core reset.
     - Such an access completes at once with no effect, reads zero and sets
       ``FLAGS.ACCESS_ERROR``. Only a lane that is draining makes it wait.
     - ``adapt``
   * - R18
     - high
     - With ``scan_en`` selecting the tree clocks, capture runs on the
       free-running ``core_clk``: the mux can make a short pulse, and one
       tester cycle gives 10 or 11 captures.
     - A static ``scan_mode`` input selects ``scan_clk`` at both tree roots for
       shift and capture, so capture takes exactly one ``scan_clk`` pulse.
     - scan shift simulation; ``shift`` timing mode
   * - R19
     - medium
     - A register-port reset while a shadow write waits clears the address
       and data that the core side is about to use. With the registers kept
       instead, the late acknowledge of the old access answers a new request.
     - The core side copies address, data and direction on acceptance, and
       the register-side copies are not reset. If the request falls during an
       access, the core finishes it without acknowledging and treats the next
       rise as a new access; after a reset the register side waits for the
       acknowledge to fall before it starts.
     - ``resets``
   * - R20
     - medium
     - After a clip, an invalid cycle run through the carry loop as a block
       with ``M`` = 1 and ``f`` = 0 recomputes the carry as 4095 where the held
       value was 5000.
     - A hold block keeps ``Y`` and passes ``M`` = 1 and ``f`` = 0 on to the
       next block's ``G`` and ``Q``.
     - ``clip``
   * - R21
     - low
     - ``M`` = 1 of a hold block has no code in a ``COEF_WIDTH``-bit signed
       coefficient, so ``Q = M[b] * 1`` cannot be computed as written.
     - A block after a hold takes ``Q[b] = M[b]`` and ``G[b] = f_7[b]``
       exactly.
     - ``clip``
   * - R22
     - low
     - A change of ``CORR_EN`` reaches the loops and the history chain at
       different times, so blocks in flight are half corrected.
     - The correction enable is taken by each block at the input stage and
       carried with it, like the set tag.
     - ``control``
   * - R23
     - high
     - In test mode both tree roots take ``scan_clk``. In the capture cycle the
       ``reg_clk`` registers (about 82 ps at FF) launch into ``core_clk``
       registers (141 to 151 ps) across the register port, and no mode timed
       that hold: the functional mode has no hold check between the two
       clocks, and the shift mode padded these paths only by a side effect.
       Without their buffers, 40 paths miss hold by up to 49 ps.
     - A third timed mode, ``capture``, with no exception between the trees,
       and repair after the clock tree in all three modes. The specification
       and the interface specification state the capture cycle and what the
       tester must do.
     - ``capture`` timing mode; scan check with one capture cycle; run record
       of layout runs r17 and r18
   * - R24
     - medium
     - The offset table gave each bank offset a read path with over 600 ps of
       setup slack with or without it, so it could not show what the offset
       is for.
     - Each offset names the bank-input class it serves (address, enables,
       write data), with its hold at FF and setup at SS with the offset,
       without it and as built, and the hold buffers it saves against a
       layout with every offset at 0.
     - offset check; reference layout run ``offsets_zero``
   * - R25
     - medium
     - An adaptation lane's clock gate with its test enable stuck at 1 never
       closes, and no test sees it, although adaptation and register logic
       must be clock-gated.
     - A testbench checks that each of the 10 clock gates stays still while
       its unit is idle and runs while it works.
     - ``make check-gates``; sign-off fault ``gate_lane2_test_enable``
   * - R26
     - low
     - The register handshake's latency was not stated, so an acknowledge
       synchronizer on the wrong edge passed every test.
     - The interface specification gives the latency in ``reg_clk`` edges,
       and the bench checks the bounds from the ports.
     - every bench run; sign-off fault ``ack_sync_falling_edge``
   * - R27
     - low
     - The bank select of a register read rests on the shadow set never
       changing during a coefficient access, which no test asserted.
     - The clock-gate testbench asserts it on 233 accesses, 32 of them within
       38 cycles of a swap.
     - ``make check-gates``; sign-off fault ``coef_access_no_swap_wait``
   * - R28
     - high
     - A late clock was said to take hold from the paths that leave a register,
       where it takes hold from those that end there, and an offset on a loop
       register was taken to move time inside the loop alone. A carry register
       clocked 60 ps late to rescue the carry add takes 60 ps from all seven
       correction products as well.
     - The rule is stated the right way round, and each loop's offsets are
       chosen with every path into and out of its registers, once their total
       slack allows it.
     - ``make check-offsets``, which writes the offset table of each grade with
       hold at FF and setup at SS on both sides of every scheduled sink, as
       built and without the offset (``doc/offset_table_1200.rst``)
   * - R29
     - medium
     - A tree offset shrinks at FF (-43 ps at SS is -25 ps at FF), so an offset
       that rescues setup at SS gives back about half of it in hold at FF. Hold
       buffers where a short path meets the failing adder path at one pin slow
       the adder path as well.
     - Every offset is judged with its built value at each corner. The
       read-add-write is closed by synthesis, threshold voltage and placement
       first, with hold repair kept on the short branch; registered write data
       with one more forwarding position is the RTL change if it stays negative.
     - ``runs/g1200_trial.rst`` (paths by class before and after each step);
       ``runs/g1200_closure.rst`` (hold buffers on the accumulator inputs)
   * - R30
     - medium
     - The drop of the grade was planned from the clock ratio alone, while SLVT
       leakage, upsizing and hold buffers add current, and a workload simulated
       at the released period reads its toggle rates 11.5% low.
     - The grade's period reaches the bench through its period plusarg, and the
       grid is planned from the grade's first routed run, with the straps'
       track cost read from the congestion map.
     - Sign-off's power and drop checks on the grade's workload;
       ``runs/g1200_closure.rst`` (drop per rail and track cost)
   * - R31
     - low
     - The stage budget of the grade was given as about 700 ps, where the
       released derate and overhead terms leave about 675 ps a stage and
       1,350 ps a loop.
     - The budget is corrected in the plan.
     - Synthesis against 833.333 ps; ``runs/g1200_trial.rst``
   * - R32
     - low
     - Offsets on loop and pipeline flip-flops break chains stitched by clock
       cluster: a link between flip-flops 120 ps apart at SS needs about 50 ps
       of hold delay in shift.
     - Chains are ordered after the offsets, from the later to the earlier
       clock within a segment. Neither grade puts an offset on a flip-flop
       (only the coefficient banks' clocks have one, and banks are in no
       chain), so the chains stitched at placement stand. The hold-buffer
       share is given for the shift and capture paths apart.
     - ``make check-scan`` and ``make check-cells`` on the grade's layout
   * - R33
     - high
     - The testbench's core-clock wait computes its delay from the current
       time and the period, and a zero-cycle wait called more than a quarter
       cycle after a falling edge gets a negative delay. At 833.333 ps the
       ``resets`` run reaches it at 13,270.313 ns (-0.415 ns): Verilator stops
       and the project's simulator hangs, so the bench, coverage, mutant and
       netlist runs of grade 1200 fail. The released grade passes only by the
       phase that its period happens to hit.
     - Every wait of the bench on ``core_clk`` ends a quarter cycle after a
       falling edge, after the call, at any period and phase: a zero-cycle
       wait ends at the next quarter point not yet passed. A computed delay
       that is not positive stops the run with a message naming the call and
       the time. The power-mode bench takes the grade's period like the main
       bench, and its computed wait has the same guard.
     - ``make bench-periods`` (CI): the ``resets`` run at nine periods from
       0.80 to 1.00 ns, which fails at eight of them with the old wait;
       the guard seen to fire on the old wait; both grades' whole sign-off;
       ``runs/release_r3.rst``
   * - R34
     - high
     - The ECO's power targets were not derived by one rule, and grade 1200
       had none. At 1.0625 GHz they left 6.5 mW idle and 5.3 mW on the
       workload over the expected figure, so one or two gates stuck open
       (2.86 mW each) still passed. Scaled from the released figure by the
       clock, the 1.2 GHz workload target sat below the expected figure.
     - Each target is the grade's measured figure, less the bank clock energy
       that the gates remove (all 16 banks idle, the 8 shadow banks on the
       workload), plus at most 1 mW for the gates, plus a margin under one
       bank's clock power: idle 61 and workload 103 mW at 1.0625 GHz, idle 63
       and workload 110 mW at 1.2 GHz.
     - ``make ECO=eco1 power-modes check-power`` on both ECO levels, with
       ``check-power-bad``; ``runs/eco1.rst``
   * - R35
     - low
     - The plan said that the drop falls with the power. Sign-off's drop
       carries the specification's fixed figure for every bank, and the gates
       add cells and clock wire beside the banks, so the drop need not fall.
     - The claim is dropped. The drop is run again on each ECO level and
       recorded.
     - Whole sign-off of both ECO levels (``ir``); ``runs/eco1.rst``
   * - R36
     - medium
     - Equivalence of the ECO netlist with the resynthesized patched RTL shows
       only that the ECO put in what the patch says. It cannot show the gates
       harmless, because the bank is a black box whose clock pin changes. A
       mutant that holds a gate's enable high changes no port, so the locked
       testbench cannot kill it.
     - The ECO netlist is also compared with the patched RTL. The patched RTL
       is proved against the frozen RTL with the bank model in place of the
       macro, and a new bench of the gates shows each bank clocked in exactly
       the cycles in which its ``ce_in`` is high. Each ECO level runs that
       bench with faults that it catches.
     - ``equiv`` and ``rtl`` of both ECO levels; ``make eco-prove`` and
       ``eco-prove-bad``; ``make ECO=eco1 check-bank-gates`` and
       ``check-bank-gates-bad``; the bench as extra bench of the ECO levels'
       coverage and mutants
   * - R37
     - medium
     - The sites beside each bank's clock pin hold fill in the routed
       database. A gate placed there removes fill, which a frozen placement
       rule could count as a removed cell, and a wire of another net over the
       new cell is left as a short or blocks its pins.
     - The fill around each clock pin is removed and inserted again once the
       gates are placed. The ECO stage also reroutes every net with a wire or
       via on M1 or M2 over a new cell. Sign-off's placement comparison turned
       out not to count fill at all, so the frozen table needs no exception.
     - ``frozen``, ``routing`` and ``drc`` of both ECO levels; the ECO stage's
       log
   * - R38
     - medium
     - Each gate's clock pin is fed from earlier in the tree to give its bank
       its built offset back, so it is an early point of its own and takes
       that time from the enable path into it. The plan entered only the banks
       in the offset table.
     - Every gate's clock pin is entered in the ECO level's offset table with
       its arrival at SS and FF and the slack of its enable path with and
       without the offset.
     - ``make ECO=eco1 check-offsets`` on both ECO levels
       (``doc/offset_table_eco1.rst``, ``doc/offset_table_1200_eco1.rst``)
   * - R39
     - low
     - Had grade 1200 ended with a setup miss, it would have had no
       signed-off database to start the ECO from.
     - None needed: grade 1200 was signed off in release 1.2, and its
       signed-off database is the start.
     - Both grades' whole sign-off before the ECO (``runs/release_r3.rst``)
   * - R40
     - high
     - The workload run's activity was counted over the whole run, with no
       window in the sign-off power table. About 38 of the run's 49.7 us at
       1.0625 GHz are register writes and read-backs on ``reg_clk``, so every
       released power figure, the four-block figures and the static drop
       were those of a block streaming less than a quarter of the time
       (122.8 mW in sign-off where the stream draws 170.4 mW).
     - The testbench prints the stream window's start and end as the
       figures ``stream_from_ns`` and ``stream_to_ns``. Sign-off counts power
       and drop between them at every level, and ``make power-modes`` adds
       the stream as a mode beside the whole run.
     - Sign-off power and drop of all four levels on the stream window;
       ``make power-modes`` with its ``stream`` row (``runs/power_stream.rst``)
   * - R41
     - high
     - The plan expected the drop not to follow the total. ECO 1 halved the
       drop by removing bank clock power, so the stream could put the
       released grade over 2%. In an ECO level the stream clocks only the
       active set, so the other set's column is not judged.
     - The grid decision rests on each grade's measured stream drop: 1.757%
       and 0.949%, both within 2%. The stream's extra power is in the
       accumulator banks, away from the residue bank column that sets the
       drop. The ECO level with the other set active is bounded by its
       grade's stream drop, in which every bank is clocked on the same grid
       and placement (1.757% against 1.689%, 0.949% against 0.949%).
     - Sign-off ``ir`` of all four levels on the stream window;
       ``make drop-map``; the record's side-by-side table
   * - R42
     - medium
     - One gate held open could pass every power target. On the stream an
       active-set bank is clocked every cycle, so its open gate adds nothing,
       and idle the 1 mW gate allowance and a 2.5 mW margin left 61 mW
       against 60.0 mW with one gate open.
     - The allowance became the gates' measured cost (0.01 mW idle, 0.04 mW
       on the stream) and the margin 1.4 and 1.6 mW, under half a bank's
       clock power: idle 58.91 and 61.29 mW, stream 148.37 and 162.36 mW. An
       open gate of either set misses idle, and one of the shadow set also
       misses the stream.
     - ``make ECO=eco1 power-modes check-power`` on both ECO levels;
       ``check-power-bad``, which adds one bank's clock power to idle and to
       the stream
   * - R43
     - medium
     - A new grid would change the released grade's layout, which ECO 1
       starts from and whose views, offset table and chain order the top
       already holds.
     - The grid changes only if a grade's measured stream drop exceeds 2%.
       Neither does, so no layout, view or table changes and release 1.3's
       layouts are released again.
     - Sign-off drop of both grades on the stream window; the rebuild of
       release 1.4 (``runs/release_r5.rst``)
   * - R44
     - low
     - Under the same name, the stream window would raise the ECO's workload
       bound from 103 to about 167 mW (110 to about 185 mW), which reads as a
       relaxed target.
     - The whole run keeps the row ``func`` and its bounds of 103 and 110 mW.
       The stream is the row ``stream`` with a bound of its own by the rule.
     - ``make ECO=eco1 power-modes check-power`` of both ECO levels, which
       holds all three rows to their bounds
   * - R45
     - low
     - The derivative was to keep every limit of the released grade, which
       includes the released outline, so a floorplan check that held it to
       the released keep-outs would fail on every landing.
     - Every limit but the outline stays. The derivative's die of at most
       16,730 um2 is its own goal, and the released levels keep their outline
       and 56% at the floorplan.
     - The level's locked die-area goal in its sign-off; ``make
       GRADE=cardigan_seq_compact layout-check`` in CI with the derivative's
       outline, 1 um halos and spare clusters
   * - R46
     - medium
     - The bank pairs and their 1 um halos fill the coefficient band, so the
       448 capture registers find no room beside the banks, and counted west
       of bank A the lane band would start near 80%.
     - The capture registers and the spare cells are counted where the placer
       puts them. Bank B is mirrored to abut bank A, the edge halos go, and
       the coefficient unit is planned in the channels between the pairs up
       to 75% of the band, with the rest in the history band. No band starts
       above 75% or ends above 73%.
     - The floorplan check's density by region, by the plan and as placed
       (document "Compact derivative floorplan"; ``runs/compact.rst``)
   * - R47
     - medium
     - The plan expected the latest unscheduled sink at 230 ps in the
       smaller die, which buffer and gate delays do not allow, so a late
       offset of 120 ps would not fit under 350 ps.
     - The offset table is planned against the released arrival of about
       269 ps and checked against the derivative's own tree before the
       offsets go in. It schedules only the 16 banks, 50 ps early. The latest
       sink is at 273 ps.
     - ``make GRADE=cardigan_seq_compact check-clock-tree check-offsets``
       (``doc/offset_table_compact.rst``)
   * - R48
     - high
     - Copying ECO 1's bounds would let a smaller block pass with a gate held
       open (an idle figure of 56 mW plus one open gate stays under
       58.91 mW), and the whole-run bound passes about seven open gates.
     - The bounds follow ECO 1's rule on the derivative's own layout, from a
       reference run with all 16 gate enables held high from outside the
       locked benches, capped at ECO 1's bounds. The whole-run bound is a
       cap only.
     - ``make GRADE=cardigan_seq_compact power-modes check-power`` and its
       ``check-power-bad``
   * - R49
     - medium
     - Had all three floorplans failed at global route, none would be routed,
       and release 1.5 would have no routed database for the level.
     - Attempts differ inside the one outline, the best is routed through to
       sign-off, and the next outline up (384 rows) is the fallback. The
       first floorplan closed, so neither was needed.
     - The run record of the derivative (``runs/compact.rst``) and its whole
       sign-off
   * - R50
     - low
     - With the gates, the stream clocks only the active set, so the other
       set's column is not judged by the level's drop run.
     - The other set's drop is bounded by the drop with all 16 gates held
       open, from the reference activity, and the record gives both.
     - The drop of the reference activity beside the level's sign-off drop
       (``runs/compact.rst``)
   * - R51
     - low
     - A mutant that holds a bank gate's enable high changes no port or
       register, so the main bench alone cannot kill it.
     - The bank gate bench and its faults belong to the level's sign-off
       configuration, as on the ECO levels.
     - Mutants and faults in the level's whole sign-off
   * - R52
     - high
     - The clamp takes at least 12 NAND, NOR, AOI or OAI cells a slot, about
       96 in all, and a cluster has six, so the mapping reaches some 16
       clusters and up to 60 um west of the output registers through x1
       cells, which can use up the output bus's slack.
     - The placed output registers, each cluster within reach with its
       distance, the cells that each slot takes and an SS setup estimate are
       tabled before mapping; a net longer than 60 um is driven from a spare
       buf4.
     - The reach table and the timing before routing in ``runs/eco2.rst``;
       the level's sign-off, whose output setup miss stands in the pending
       list
   * - R53
     - high
     - A clamp that drops one bit of its zero detect differs only at
       -8192 + 2^j, which a test of -8192 and 8191 alone never drives.
     - With corr 0 each slot takes -2048 + 2^(j-2) for j = 2 to 12, and with
       corr 1 the outputs -8191 and -8190 are produced exactly; all must pass
       unchanged.
     - ``clamp`` with ``+eco2=1``; mutants in the level's sign-off
   * - R54
     - high
     - The router on a routed database also moves neighbouring wires and
       clock trunks, so offsets, skew and hold can move unseen.
     - Every unchanged net is held as a special net in the router's session
       and only the changed nets' wiring is spliced back; the record counts
       the nets rerouted beyond the changed ones; the whole level is judged
       again after routing.
     - ``make eco2-wires`` (0 nets beyond the changed ones), the clock tree
       and offset checks and the level's whole sign-off
   * - R55
     - medium
     - An identifier change on the reg_clk side leaves the core-side read
       data register loading the old value, and equivalence fails.
     - The change goes in the register decode's read multiplexer on core_clk,
       in the patch and in the mapping alike, as does the clamp after the
       output registers.
     - Equivalence in the level's sign-off, ``make eco2-prove`` and the
       bench's identifier check against the specification's value
   * - R56
     - medium
     - The derivative's floorplan check requires every spare input on its tie
       net, so the used spares fail it by construction, and nothing checks
       that the unused ones stay tied.
     - The level's floorplan and cell checks read the committed mapping table:
       used spares wired as mapped and counted as function cells, every other
       spare input on its tie net, spare flip-flops and clock gates untouched.
     - ``make layout-check`` and ``check-cells`` on the level, and
       ``layout-check-bad`` with its spoiled copies
   * - R57
     - high
     - One cluster of six merging cells within 10 um of each register group
       falls short of ECO 2's own cost, 12 merging cells a slot and 20 cells
       for the identifier, so repeating ECO 2 on revision B would still reach
       27 to 36 um west; and taking clusters from the densest grid spots
       would empty the history band.
     - Two whole clusters within 10 um of each output slot, one of each input
       slot and two of the read data register with the register decode, a
       grid cluster within reach counting for its group; 25 clusters added,
       the spares under 1% of the die; no grid cluster removed.
     - The reach table of the document "Compact derivative floorplan", section
       "Base revision B"; ``make layout-check`` on the level
   * - R58
     - medium
     - No check measured the 10 um rule, detailed placement spreads a cluster
       over rows, and a count check that assumes the 8 by 6 grid fails a good
       design by construction.
     - The floorplan check reads the level's group list and the cluster list
       that placement writes, measures each placed merging spare from its
       centre to the box of its group's registers after detailed placement,
       and fails a group with fewer cells within 10 um than its rule; the
       cluster count comes from the list.
     - ``make layout-check`` on the level and ``layout-check-bad`` with one
       of output slot 0's clusters moved to 12 um, which fails that group
       alone
   * - R59
     - medium
     - A top that keeps the derivative's scan chain order or offsets loads
       the wrong flip-flops and matches insertion to stale figures, since
       revision B is placed, its tree built and its chains stitched anew.
     - The abstract's outline, pins and blockages equal the derivative's; the
       integration notes name the views, the GDS, the offset table and the
       scan chain order as what the top takes again.
     - The integration notes' section on revision B, the abstract comparison
       in its run record and the level's views check
   * - R60
     - low
     - ECO 2 was listed among the levels that keep passing, and its own check
       accepted the bank gate bench's identifier error.
     - Five signed-off levels keep passing; ECO 2 keeps building with its two
       pending rows; the bank gate bench takes the level's identifier by the
       bench setting, and ECO 2's configuration passes it, so the bench
       rejoins ECO 2's sign-off bench.
     - ECO 2's sign-off bench, ``make check-bank-gates`` and
       ``check-bank-gates-id-bad``, and the README's status
   * - R61
     - high
     - A reset asserted just before a clock edge, within the spread of its
       arrivals. The synchronizers cleared the domain's reset asynchronously,
       and that level was a synchronous term of registers that it does not
       clear (the register port's holding words and read data) and of levels
       that the other domain reads (request and acknowledge), so on that edge
       some registers took an access and others did not: the core could write
       an address that the master never named, or acknowledge with the bits
       of two reads. A simulation without delays cannot show it.
     - Each reset input clears only its synchronizer's first stages; the
       domain's reset is a stage with no asynchronous clear, which rises and
       falls on clock edges. The register port's outputs are masked by its
       asynchronously cleared second stage, and the port's reset follows that
       stage one edge later, so that a new access still starts at least three
       edges after the request falls. ``out_valid`` and ``out_data`` are
       masked with the core reset from the edge that asserts it.
     - ``make check-resets`` on each level's final netlist: every endpoint
       that a reset input reaches within the cycle, through the clear arcs,
       is a stage of its synchronizer or a masked output;
       ``check-resets-bad`` on a copy whose domain resets are cleared by the
       inputs; ``+test=resets`` and ``make bench-periods``
