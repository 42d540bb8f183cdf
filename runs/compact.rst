Compact derivative: layout runs
===============================

The compact derivative ``cardigan_seq_compact`` lays out ECO 1's patched RTL,
synthesized from the start at 941.176 ps (46,679 cells, the netlist of the ECO
levels), in a die of 156.60 by 105.84 um (16,575 um2, against the goal of at
most 16,730 um2). The floorplan document "Compact derivative floorplan"
derives the outline, the bands and the macro positions. All runs below use
that one outline and one floorplan, with the lane band at 42 um, the pairs of
coefficient banks abutting and 1 um halos. Each run changed only what the one
before it showed, so no second or third floorplan was needed. Every run was
judged at placement and global route before it was routed.

Runs
----

``compact_r1``
  The first run placed bank B with ``place_macro``, which snaps to the site
  grid, so B stood 4 nm east of bank A. Placement met ``core_clk`` at SS with
  36 ps to spare (ideal clocks), and global routing ended with setup at +6 ps
  and hold at +12 ps, no overflow in its final report, and 2,302 plus 933 hold
  buffers. Detailed routing ended with 32 violations, all ``Metal Spacing`` on
  M1 to M4 at the seam of each pair::

    Violations left: 8 Metal Spacing on M1, 8 Metal Spacing on M2, 8 Metal Spacing on M3, 8 Metal Spacing on M4.
      4 at ( 59.83 4.32 ) - ( 59.83 10.32 ): pins or wires hemmed in by obstructions or supply wires

  The banks' blockages reach their edges, and a gap of 4 nm breaks the
  spacing rule on every layer. A second run that asked ``place_macro`` for the
  abutting position came out the same. Bank B is now moved onto bank A's edge
  in OpenDB after ``place_macro``, and the check after placement accepts a B
  bank that abuts its A bank in place of the site grid.

``compact_r3``
  With the banks abutting, detailed routing ended clean. This run also delayed
  the ``reg_clk`` tree at its root to the mean arrival of the core tree
  (140 ps to 245 ps at placement), since both trees run on ``scan_clk`` in
  the test modes. The tree step then inserted 1,872 hold buffers where r1 had
  needed 2,302. Global routing ended at +16 ps setup and +16 ps hold, but with
  2 tracks of overflow on M3 at the west edge of the A banks::

    [INFO GRT-9011] Tightest area (43.3, 58.1) (45.6, 60.4) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

  The congestion map shows the same spot at every A bank: the 65 pins of the
  bank face the lane band across a 1 um halo, and the placer fills the strip
  in front of them. A whole sign-off of this run passed every check but the
  views and the record, which did not exist yet (setup +35.5 ps, hold
  +11.4 ps, 147.15 mW on the stream).

``compact_r4``
  A placement blockage at half density, 2 um wide, west of each A bank's
  halo, holds the placer back from the pins during global placement and is
  removed afterwards (DEF cannot carry a blockage that is both soft and
  partial). The A banks' spot went away. One track of overflow remained on M6
  at (102.6, 42.2), between the rows of accumulator banks.

``compact`` (r5, the level's run)
  M6 carries no pin, and the grid's straps at 2.7 um already take its tracks
  out of the routing capacity, so global routing now derates M6 by 15% in
  place of the platform's 25% for every layer. Global routing ended with no
  overflow, and detailed routing with no violation. This is the run that the
  level releases.

.. list-table:: Runs at placement and global route (setup at SS with built clocks, hold at FF, from the flow's repair reports)
   :header-rows: 1

   * - Run
     - Placement, ideal clocks
     - Global route, setup
     - Global route, hold
     - Overflow
     - Hold buffers
     - Router violations
   * - ``compact_r1``
     - +36 ps
     - +6 ps
     - +12 ps
     - 0
     - 3,235
     - 32
   * - ``compact_r3``
     - +20 ps
     - +16 ps
     - +16 ps
     - 2 (M3)
     - 2,814
     - 0
   * - ``compact_r4``
     - not timed
     - +20 ps
     - +15 ps
     - 1 (M6)
     - 3,042
     - 0
   * - ``compact``
     - +80 ps
     - +16 ps
     - +16 ps
     - 0
     - 3,225
     - 0

Density by region
-----------------

The floorplan check (``make GRADE=cardigan_seq_compact layout-check``) gives
the density of each band by the plan and as placed. The plan counts the bank
capture registers and the spare cells where the placer puts them, and puts
the coefficient unit in the channels between the bank pairs until the
coefficient band is 75% full, with the rest in the history band. Counted as
the released floorplan counts it, with all of the coefficient unit in the
coefficient band, that band would start at 88%.

.. list-table:: Run compact, limit 78%
   :header-rows: 1

   * - Band
     - Free area (um2)
     - By the plan
     - As placed
   * - Lane
     - 4,265
     - 72%
     - 71%
   * - Coefficient
     - 1,176
     - 75%
     - 72%
   * - History
     - 5,669
     - 69%
     - 73%

Worst paths by class
--------------------

``tools/layout_classes.tcl`` gives the worst setup path of each class at SS,
at placement with ideal clocks and at global route with the tree built and
the wires estimated from the routes.

.. list-table:: Run compact, setup slack at SS (ps)
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Worst path at global route
   * - Input bus
     - 530.8
     - 304.6
     - ``in_data[19]`` to ``u_input_stage.port_data[19]``
   * - Output bus
     - 244.9
     - 214.9
     - ``u_history.out_data[45]`` to ``out_data[45]``
   * - Coefficient read
     - 617.8
     - 670.7
     - ``g_lane[1].u_residue.u_bank_b.u_macro/rd_out[23]`` to ``capture_b[23]``
   * - Residue loop
     - 124.4
     - 30.5
     - ``g_lane[7].u_residue.loop_sum[3]`` to ``residue[10]``
   * - Block carry
     - 102.4
     - 32.2
     - ``u_history.carry[1]`` to ``carry_upper[19]``
   * - Accumulator read-add-write
     - 102.3
     - 54.6
     - ``g_lane[0].u_adapt.add_match_done`` to ``write_data[63]``
   * - History chain
     - 72.4
     - 16.2
     - ``u_history.g_slot[1].g_step.weight[9]`` to ``upper[20]``
   * - Register port, inputs
     - 954.6
     - 929.3
     - ``reg_rst_n`` to ``u_reg_reset_sync.stage1``
   * - Register port, outputs
     - 5235.0
     - 5185.1
     - ``u_reg_reset_sync.rst_n`` to ``reg_rdata[16]``

The input and output buses and the coefficient read keep hundreds of ps in the
narrower channels. The paths that bind are the same as in the released grade,
the history chain, the residue loop and the block carry, and they are set by
the logic between their registers, not by the floorplan.

Clock tree and offsets
----------------------

The offset table of the level (``flow/offsets_compact.csv``) plans each of the
16 coefficient banks 50 ps early, as the released table does, and nothing
late. It was planned against the released latest arrival of about 269 ps,
which leaves about 80 ps below the insertion limit of 350 ps for a late
offset, and checked against the derivative's own tree before it was applied.
The tree step measured a mean arrival of 244 ps at placement and the latest
unscheduled sinks, the accumulator banks, at 261 to 274 ps, so the plan
stands. The bank clocks now sit behind their gates. The flow takes each
gate's clock pin off the tree before it is built and hangs it on the bank
branch, and pads the gate's clock pin until the bank behind it arrives at its
offset.

.. list-table:: Run compact, extracted (make check-clock-tree, check-offsets, check-cells)
   :header-rows: 1

   * - Item
     - Limit
     - Figure
   * - Latest sink, unscheduled and scheduled
     - 350 ps
     - 273 ps
   * - Skew among unscheduled sinks
     - 80 ps
     - 33 ps
   * - Bank offsets as built, SS and FF
     - +-120 ps
     - -53 to -55 ps, -31 to -34 ps
   * - Gate clock pins, SS and FF
     - +-120 ps
     - -84 to -86 ps, -48 to -51 ps
   * - Hold buffers in front of the banks
     -
     - 0 (37 in the reference run offsets_zero)
   * - Hold buffers
     - 10% of the cell area
     - 3,225 (3.03%): shift 1,288, capture 64, functional 1,867, shared 6
   * - SLVT cells
     - 32%
     - 1.19% (629 cells)

Balancing the ``reg_clk`` tree against the core tree cut the capture hold
buffers to 64, against 163 and 110 in the released grades.

Sign-off, power and drop
------------------------

The whole sign-off of run ``compact`` (``signoff run
signoff/cardigan_seq_compact.toml``, three modes at SS, TT and FF, run
without ``GRADE`` in the environment) first failed on ``rebuilt`` and
``record`` alone, since the views and the record row did not exist. The views
check then failed on 624 nets without parasitics, which were the open outputs
of the spare cells (the check now counts a driver on no net as loading
nothing). With the views built and committed, a second whole run with
``--record`` ended::

  SIGNOFF PASS cardigan_seq_compact: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: Run compact, sign-off and make power-modes at TT
   :header-rows: 1

   * - Item
     - Figure
   * - Setup at SS, hold at FF (sign-off)
     - +30.3 ps, +13.3 ps
   * - Cell area, wire
     - 8,269 um2, 251 mm
   * - Power on the stream (sign-off)
     - 147.28 mW
   * - Drop on the stream, VDD and VSS (sign-off)
     - 1.094%, 1.286%
   * - Drop with all 16 gates held open (``make drop-reference``)
     - 1.145%, 1.402% at 170.29 mW
   * - Stream, whole run, idle (``make power-modes``)
     - 146.65, 81.83, 57.25 mW
   * - The same with all 16 gates held open
     - 169.66, 122.49, 103.27 mW
   * - Bounds: stream, idle, whole run
     - 148.35, 58.91 (capped at ECO 1's), 103 (cap) mW

Each bank's clock power is its idle power with its gate open less that with
it shut, 2.859 mW (2.691 pJ a cycle) for each of the 16. The bounds follow
ECO 1's rule. Idle, 103.27 less 16 banks (45.74) plus the gates' cost (0.02)
plus a margin of 1.4 mW gives 58.95 mW, capped at 58.91 mW. On the stream,
169.66 less the 8 shadow banks (22.87) plus 0.16 plus 1.4 gives 148.35 mW.
One gate held open adds its bank's 2.859 mW: idle 60.11 mW and, for a
shadow bank, 149.51 mW on the stream, which miss their bounds by 1.20 and
1.16 mW. A simulation with only lane 3's bank B gate open gave 60.13 mW idle.
``make GRADE=cardigan_seq_compact check-power-bad`` fails on each of the 24
cases. The drop with every gate open is the bound on the other set's column,
which the stream does not clock, and it stays within 2%.

What was not run
----------------

Runs r1 to r4 were not signed off, but for the whole sign-off of r3 above.
No second floorplan was tried, since the first one closed, and the next
outline up was not needed. An open shadow gate on the stream is added from
its bank's clock power and was not simulated.
