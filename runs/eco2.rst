ECO 2: output clamp and metal revision on the compact derivative, run compact_eco2
===================================================================================

Cause
-----

The down-converter east of the block negates the corrected samples, and -8192
has no 14-bit negation, so every output slot is to leave the block as
max(value, -8191). Software must also tell the metal revision from the base,
so the identifier's low byte goes from 0x01 to 0x02. The derivative's base
layers are taken as committed, so the change is made in the metal layers
alone, from the 48 spare clusters of run ``compact``.

Patch and proof
---------------

``eco/output_clamp.patch`` goes on top of ECO 1's copy (``make eco2-rtl``).
It puts the clamp in the top level, after the history unit's output
registers, as ``out_data[14k] = q[14k] | (q[14k+13] & ~|q[14k+12:14k+1])``,
and the revision byte in the register decode's read multiplexer, which loads
the core-side read data register on ``core_clk``. Every register keeps its
name and next state. ``make eco2-prove`` proves, at ``seq_regs`` and the top
with their submodules as boxes, that the patched copy differs from the
derivative's only at a slot's least significant pin when the slot holds
-8192 and at bits 1 and 0 of the read data when the identifier is read (11
checks in about 10 s). ``make eco2-prove-bad`` fails on a clamp that also
fires on -8190 and on an identifier change in byte 1.

Reach before mapping
--------------------

The clamp takes 12 NAND, NOR and OAI cells and an inverter a slot. Synthesis
of the cone onto the spare kinds alone (``make eco2-cones``) gives four
levels: NAND2 pairs of the registers' QN outputs, NOR2, NAND2, then an OAI21
with the bit's own QN. A cluster has six such cells (nand2, nor2, aoi21,
oai21, aoi22, oai22). An AOI cell with its B inputs left on the cluster's low
tie net is a NAND of its A inputs, so two whole clusters hold one slot. The
output registers stand in a column at x = 150 to 153 um, y = 31 to 74 um,
with their port buffers beside them. Distances from each slot's registers to
the clusters within 60 um (``make eco2-map``, table written by
``scripts/eco2_plan.py``):

.. list-table::
   :header-rows: 1

   * - Slot
     - Registers, y (um)
     - Clusters (distance, um)
   * - 0
     - 31.6 to 35.1
     - c17 11, c27 13, c07 25, c26 28, c37 29, c16 30, c06 37, c36 38, c47 45,
       c25 46, c15 49, c35 52, c46 53, c05 54
   * - 1
     - 34.8 to 41.6
     - c27 10, c17 15, c37 24, c26 27, c07 30, c16 32, c36 35, c06 41, c47 41,
       c25 46, c46 50, c35 51, c15 51, c05 57, c57 57
   * - 2
     - 40.2 to 46.4
     - c27 9, c37 19, c17 20, c26 27, c36 32, c16 34, c07 35, c47 36, c06 45,
       c46 46, c25 46, c35 49, c57 52, c15 53, c56 59
   * - 3
     - 47.0 to 52.4
     - c27 10, c37 14, c17 25, c26 28, c36 29, c47 30, c16 38, c46 41, c07 42,
       c57 45, c25 47, c35 47, c06 50, c56 54, c15 55, c45 57
   * - 4
     - 53.5 to 60.2
     - c37 9, c27 15, c47 24, c36 27, c26 30, c17 31, c46 37, c57 39, c16 42,
       c35 46, c07 48, c25 48, c56 48, c45 54, c06 55, c15 58

   * - 5
     - 61.0 to 64.8
     - c37 8, c47 18, c27 21, c36 27, c57 33, c26 33, c46 33, c17 38, c56 43,
       c35 46, c16 47, c25 50, c45 52, c07 54, c55 59
   * - 6
     - 65.3 to 70.7
     - c37 10, c47 14, c27 25, c36 27, c57 28, c46 31, c26 36, c56 40, c17 42,
       c35 46, c16 50, c45 50, c25 52, c55 56, c07 59
   * - 7
     - 69.4 to 73.7
     - c47 11, c37 13, c57 25, c36 28, c27 28, c46 30, c56 37, c26 38, c17 45,
       c35 46, c45 50, c25 53, c16 53, c55 54

Only the
six clusters of column 7 lie within 25 um of the registers, and they hold 36
of the 96 cells, so at least four slots must reach column 5, about 50 um west.
The plan's estimate before any mapping was five levels of x1 cells and some
60 um of reach against the output bus's 215 ps.

Three attempts
--------------

Each attempt was judged before routing by ``make eco2-timing`` (SS, wires
estimated from the placement, on the derivative's database as built and with
the mapping), and the first two were routed and timed by the sign-off
command (``--only slack``). The output budget is 470 ps against the mean
clock arrival.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Mapping and clusters
     - Worst output slack at SS
   * - 1, mapping
     - Even slots from the registers' QN, odd slots from the inverters'
       outputs (a NAND-heavy and a NOR-heavy form, seven levels with the
       buffers), a pair of slots over four clusters, a spare buf4 on every
       new net over 25 um
     - -252 ps estimated; -199.0 ps at sign-off, all 8 clamped pins
       (layout run of 05:16)
   * - 2, mapping
     - One four-level form for every slot, AOI cells with tied B inputs as
       NAND, two whole clusters a slot chosen for the least sum of distances,
       a buf4 only on nets over 60 um
     - -115 ps estimated; -60.1 ps at sign-off, 5 of 8 pins
   * - 3, cluster choice
     - The form of attempt 2, the clusters chosen for the least farthest
       distance of any slot, or every slot placed over all 16 clusters at once
     - -181 and -196 ps estimated; not routed

Attempt 2 is the level's mapping. Its identifier cone was then moved off the
coefficient read path, which ends at both read data bits (sign-off setup
-16.1 ps at ``cmd_rdata[1]`` and -1.7 ps at ``cmd_rdata[0]`` before): bit 1
takes its old next state at the input of the inverter that drives its D pin,
and bit 0 is gated at two load terms of the AND-OR cell that drives its D pin
(inputs with 163 and 435 ps of slack) instead of at the pin. The mapping on
the placed database stays equal to the patched copy (``make
eco2-equiv-placed``). A weight against tying a register's output to two
inputs of one cell moved the worst slot by under 10 ps either way and was
left at zero.

Mapping and layout
------------------

The mapping (``eco/eco2_spare_map.csv``, 484 rows) uses 126 spares in 19
clusters: 104 logic cells and 2 buf4 for the clamp, 20 cells for the
identifier.

.. list-table::
   :header-rows: 1

   * - Cone
     - Cells
     - Clusters
   * - Identifier
     - 20
     - c24, c33, c34
   * - Slot 0
     - 13
     - c07, c17
   * - Slot 1
     - 13
     - c06, c16
   * - Slot 2
     - 14 (with a buf4 on the 64 um output net)
     - c15, c27
   * - Slot 3
     - 13
     - c25, c26
   * - Slot 4
     - 13
     - c35, c36
   * - Slot 5
     - 14 (with a buf4 on a 63 um inner net)
     - c37, c45
   * - Slot 6
     - 13
     - c46, c47
   * - Slot 7
     - 13
     - c56, c57

Logic cells used and left by cluster (10 logic cells a cluster; the XOR2,
flip-flop and clock gate of each are all left):

.. list-table::
   :header-rows: 1

   * - Row
     - Columns 0 to 3
     - Column 4
     - Column 5
     - Column 6
     - Column 7
   * - 5
     - 0 / 10 each
     - 0 / 10
     - 0 / 10
     - 6 / 4
     - 7 / 3
   * - 4
     - 0 / 10 each
     - 0 / 10
     - 7 / 3
     - 7 / 3
     - 6 / 4
   * - 3
     - column 3: 8 / 2, others 0 / 10
     - 7 / 3
     - 7 / 3
     - 6 / 4
     - 7 / 3
   * - 2
     - 0 / 10 each
     - 5 / 5
     - 6 / 4
     - 7 / 3
     - 7 / 3
   * - 1
     - 0 / 10 each
     - 0 / 10
     - 7 / 3
     - 6 / 4
     - 7 / 3
   * - 0
     - 0 / 10 each
     - 0 / 10
     - 0 / 10
     - 7 / 3
     - 7 / 3

``make layout-spares`` applies the table to a copy of the derivative's routed
database (after its slew ECO), ties every supply pin, and writes the DEF with
the changed nets unrouted. Every other net, 57,754 of them, the clock nets
included, goes into SPECIALNETS with its wires as special wiring, and the
router lays the 282 changed nets alone in a session of its own (0
violations). Their wiring is spliced into the patched DEF, which the final
stage reads. The changed nets are the 126 new nets, the tapped register
outputs, the old port-buffer and D-pin nets and the tie nets of the used
clusters. ``make eco2-wires`` compares every net's wiring with the
derivative's: 282 nets differ, all of them changed ones, and none beyond
them. Their old and new wiring lies on M1 to M7 and V1 to V6, so a respin
buys those 13 masks; M8, M9 and their vias keep every shape, as does every
supply net. No cell was added, removed, resized or moved (``frozen``:
ports, pins, pin order, outline, base layers and clock tree kept).

The level's picture, ``doc/pictures/routed_compact_eco2_spares.png``, shows
each cone's clusters and wires. Its legend counts spare cells as this record
does, 13 to a cluster with each cluster's tie cell drawn and counted apart, so
its cones add up to the same 126 used cells in 19 clusters, with 498 left
unused.

Judged after routing
--------------------

The level's whole sign-off (``scripts/signoff_eco2.sh`` with ``--record``,
layout run ``compact_eco2``, commit 68c04bb's build) passed 29 checks, with
``slack`` open and ``rebuilt`` failing until the level's views were committed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cardigan_seq_compact``
     - ``cardigan_seq_compact_eco2``
   * - Setup at SS, ``func``
     - +30.3 ps
     - -61.2 ps at ``out_data[56]``; every register-to-register path and the
       read data bits met
   * - Output setup at SS, the 8 clamped pins (0, 14, ..., 98)
     - +253 to +271 ps
     - +65.4, -9.6, -49.0, -24.7, -61.2, -52.1, +4.8, +15.1 ps
   * - Output setup at SS, the other 104 pins
     - +248 ps worst
     - +130 ps worst
   * - Hold at FF
     - +13.3 ps
     - +13.3 ps; outputs +65.9 ps worst (+55.4 before)
   * - Insertion, skew
     - 273 ps, 33 ps
     - 273 ps, 32 ps
   * - Bank and gate offsets as built
     - -53 to -55 ps at SS (banks)
     - the same within 1 ps; 0 hold buffers at the banks
   * - Hold buffers, SLVT
     - 3.03% (3,225), 1.19%
     - 3.03% (3,225), 1.19%; none added
   * - Static drop on the stream
     - 1.094% VDD, 1.286% VSS
     - 1.094% VDD, 1.286% VSS
   * - Power on the stream (sign-off)
     - 147.28 mW
     - 147.42 mW
   * - Function cells
     - 52,740, and 624 spares apart
     - 52,866 with the 126 used spares, and 498 spares apart
   * - Equivalence, frozen, DRC, LVS, router
     - clean
     - equal to the resynthesized patched copy; frozen 6 of 6; DRC and LVS
       clean; 0 router violations
   * - Coverage and mutants
     - 99.60%, 98.97%; 30/30, 19/20
     - 99.61%, 98.97%; 30/30, 19/20 (the clamp run kills 20)

The own checks on the level passed: the floorplan check with the mapping
(126 used spares wired as mapped, 498 unused on their tie nets, the
flip-flops and clock gates untouched), the cells, clock tree, offsets, scan
shift and capture, four-state reset, clock gates with the 16 bank gates, the
bank gate bench (which held the identifier to the base revision, so the
check took that one difference), the drop map, ``eco2-wires`` and
``eco2-prove``. Since release 1.7 the bench takes the level's identifier by
the setting ``+eco2=1``, ECO 2's sign-off runs it again, and no level's check
accepts an identifier error (design review R60). The views check fails on the clamped pins alone (see below).

Power per mode at TT from ``make GRADE=cardigan_seq_compact ECO=eco2
power-modes`` on the same layout (banks' Liberty power and the
specification's power a bank included, so estimates), against the
derivative's bounds, which the level keeps:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``cardigan_seq_compact`` (mW)
     - ``cardigan_seq_compact_eco2`` (mW)
     - Bound (mW)
   * - stream
     - 146.65
     - 146.78
     - 148.35
   * - workload, whole run
     - 81.83
     - 81.87
     - 103
   * - idle
     - 57.25
     - 57.25
     - 58.91
   * - shift
     - 51.08
     - 51.10
     -
   * - capture
     - 54.54
     - 54.55
     -

Clock-to-output
---------------

The timing views give each output's clock-to-output from ``core_clk``
(``runs/eco2_clock_to_output_SS.tsv`` and ``_FF.tsv``, from
``scripts/clock_to_output.py`` at a 20 ps clock edge and 10 fF):

.. list-table::
   :header-rows: 1

   * - Pins
     - SS before / after (ps)
     - FF before / after (ps)
   * - ``out_data[0]``
     - 436.7 / 643.0
     - 246.9 / 344.4
   * - ``out_data[14]``
     - 433.3 / 718.4
     - 245.9 / 384.8
   * - ``out_data[28]``
     - 439.3 / 770.2
     - 248.7 / 406.3
   * - ``out_data[42]``
     - 429.2 / 732.8
     - 245.0 / 395.2
   * - ``out_data[56]``
     - 426.6 / 789.4
     - 243.6 / 414.6
   * - ``out_data[70]``
     - 439.5 / 790.6
     - 249.0 / 415.2
   * - ``out_data[84]``
     - 432.9 / 715.4
     - 244.8 / 380.3
   * - ``out_data[98]``
     - 421.0 / 704.9
     - 239.1 / 377.7
   * - the other 104
     - 418 to 445 / 450 to 566
     - 238 to 251 / 255 to 300

The other pins move because their registers' outputs now also drive wires to
the clusters. The views read the clamped pins up to 34 ps (functional mode)
and 39 ps (test modes) later than flat timing of the routed netlist, so the
views check fails on those 8 pins (116 items against its 10 ps limit) while
the other 104 stay within it. Of the 116 items, 102 are latest arrivals and
setup slacks of all 8 pins, and 14 are the earliest arrival and hold slack of
``out_data[56]``, which the views read 28 ps (SS) and 14 ps (FF) earlier. The
other 7 pins' earliest arrivals agree with flat timing within 0.3 ps
(``runs/eco2_views_arrivals.tsv``). The views are pessimistic on these pins at
setup, and at hold on ``out_data[56]``, which keeps a top that reads them
safe. The miss is in the pending list, and the views are committed with it
(``views-update VIEWS_PENDING=compact_eco2_views_check``).

The router's timer, which writes the views, reads the inputs of a gate that
share a net as switching together, where flat timing and sign-off read each
input from the cell's table. The mapping ties 64 such input pairs on the
spares, which the timer reads slower in series (``spare_c35_aoi22`` on
``out_data[56]``'s late path, 66.7 ps against 54.7 at SS) and faster in
parallel (``spare_c36_oai22`` on its early path, 45.0 ps against 69.0). The
cells' other delays, the wires and the parasitics are equal in both readings.
Read one input at a time, the clamped pins agree within 1 ps, but every other
port then reads up to 2.6 ps better than flat timing at SS, through the slew
that the timer takes at the root clock mux. The views are therefore written
as before. ``tools/README.rst`` (Tools, the views paragraphs) gives the
figures, and ``make GRADE=cardigan_seq_compact ECO=eco2 views-path`` shows
the paths stage by stage.

What limits it
--------------

The clamp needs 96 logic cells beside the output registers, and the base has
36 within 25 um of them. Every slot whose cone reaches column 6 or 5 misses,
by 20 to 65 ps, and the tapped register outputs, now loaded with wires to the
clusters, also slow the other 104 pins. The miss stands in the pending list.
A base-layer change would close it: eight clamp cones of 12 cells placed in
the rows beside the output registers (or, for a later ECO, a column of spare
clusters of NAND, NOR and OAI cells within 10 um of them), with the pins'
port buffers driven from the cones. Slot 0, whose two clusters lie 11 and 25
um from its registers, has positive slack, which shows the margin that such
a placement gives. That change was not made.
