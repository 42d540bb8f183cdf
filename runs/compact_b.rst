Base revision B of the compact derivative: layout run compact_b
===============================================================

Base revision B (``cardigan_seq_compact_b``) lays out ECO 2's patched copy,
the frozen RTL with ECO 1's and ECO 2's patches, synthesized from the start
at 941.176 ps, in the derivative's outline and floorplan. The clamp is
ordinary logic of the netlist, which the placer sets beside the output
registers. The spare grid of 48 clusters stays, and 25 clusters are added
beside the output, input and read data registers (document "Compact
derivative floorplan, base revision B"). The level's offset table
``flow/offsets_compact_b.csv`` starts as the derivative's, since the banks
stand where they stood. Three runs of the one floorplan were made under the
name ``compact_b``, each judged at placement and global route before it was
routed; the third is the level's.

Judged at placement
-------------------

Placement met every figure of the derivative's floorplan check, and every
spare group its 10 um rule with room to spare (the farthest merging cell of a
group's clusters 1.2 to 3.1 um from its registers). The bands as placed read
71, 74 and 73% (lane, coefficient, history) against the derivative's 71, 72
and 73%, so the clamp and the added clusters did not crowd the history band.

The output paths were judged first, at SS with ideal clocks and placement
wire estimates (``scripts/placed_outputs.tcl``, run 3's placement):

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup at placement
     - Derivative, routed and signed off
     - ECO 2, routed and signed off
   * - Clamped, ``out_data[14k]``
     - +113.4 to +128.7 ps
     - +253 to +271 ps
     - -61.2 to +65.4 ps
   * - The other 104 pins
     - +236.1 ps worst (``out_data[104]``)
     - +248 ps worst
     - +130 ps worst

Each clamped pin at placement, at sign-off on the routed level (``slack``,
``output_setup/func/SS``) and on ECO 2:

.. list-table::
   :header-rows: 1

   * - Clamped pin
     - Placement (ps)
     - Sign-off (ps)
     - ECO 2, sign-off (ps)
   * - ``out_data[0]``
     - +115.6
     - +132.2
     - +65.4
   * - ``out_data[14]``
     - +117.3
     - +135.2
     - -9.6
   * - ``out_data[28]``
     - +113.4
     - +138.1
     - -49.0
   * - ``out_data[42]``
     - +128.7
     - +139.3
     - -24.7
   * - ``out_data[56]``
     - +117.3
     - +135.5
     - -61.2
   * - ``out_data[70]``
     - +121.9
     - +136.4
     - -52.1
   * - ``out_data[84]``
     - +120.0
     - +133.2
     - +4.8
   * - ``out_data[98]``
     - +128.6
     - +150.3
     - +15.1

The unclamped pins got their slack back. The clamped pins kept about half
of it, not most. Each clamp is four local levels (the register's inverter,
an AND3 and an AND5 of the zero detect, and an AO21) of x1 cells, and the
last one drove the pin's 10 fF before the port buffers went in::

  u_history.out_data[69]$_SDFFE_PP0P_/QN   86.8
  _051460_ INVx1  fanout 3, 11.7 fF       166.1
  _051461_ AND3x1                         203.6
  _051462_ AND5x1                         247.3
  _051466_ AO21x1  10.4 fF, slew 130 ps   322.0   out_data[56], slack +117.9 ps

The levels sit within 3 um of their registers, so no wire limits them, and
repair leaves a path with this much slack as it is. The top sees the result
as the clamped pins' clock-to-output (integration notes).

Runs
----

Run 1, the derivative's settings
  Global routing ended with 2 gcell edges over their adjusted capacity by 2
  tracks, all with free tracks, the tightest spot at (87.8, 53.6) um at 106%
  of what detailed routing can fill, and setup at +13.0 ps. Detailed routing
  ended with 0 violations. The slew ECO on the routed database then stopped
  on two nets that run from the history band across the coefficient band::

    eco_slew: rebuffer59 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, worst load 391.6 ps
    eco_slew: rebuffer692 INVx13_ASAP7_75t_R to INVx13_ASAP7_75t_L, worst load 310.7 ps
    eco_slew: rebuffer59 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, worst load 329.0 ps
    eco_slew: rebuffer692 INVx13_ASAP7_75t_L to INVx13_ASAP7_75t_SL, worst load 301.7 ps
    Error: eco_slew: rebuffer692 (INVx13_ASAP7_75t_SL) leaves 296.5 ps and has no faster threshold voltage

  ``rebuffer59`` drives a select to 23 AO32 cells of the eight lanes, over
  about 105 um, and ``rebuffer692`` one bit of the coefficient write data to
  ``wd_in[13]`` of the 16 coefficient banks, over about 121 um. The placer
  put both drivers in the history band, where the coefficient unit sits,
  and the router's timer read their slews far below extraction, so repair
  did not split them.

Run 2, slew margin 10%
  Grade 1200's remedy for the same timer, a 10% slew margin in repair, left
  both nets and every figure of run 1 as they were. The repair never saw
  these slews near its limit.

Run 3, slew margin 30%
  With 30%, global routing ended with 1 gcell edge over its adjusted
  capacity by 1 track (free tracks left), the tightest spot at 105%, and
  setup at +37.4 ps; 2,192 hold buffers went in after the tree (2,244 in run
  1). Detailed routing ended with 0 violations. The slew ECO mended the
  select (``rebuffer59`` to SLVT, under 288 ps) and left the write data bit
  at 294.6 ps, under the 320 ps limit but inside the ECO's 10% margin. The
  ECO now leaves such a driver for sign-off's slew check and names it, where
  it stopped before; it stops as before on a driver over the limit itself.
  No other level meets that case. This is the level's run.

Clock tree and offsets
----------------------

The tree was built as the derivative's with the level's own table. Before
the offsets, ``core_clk`` reached its registers at 244.0 ps on average at SS,
against the derivative's 248 ps and the plan's 269 ps, and the 16
coefficient banks were built at -37 to -40 ps against their planned -50 ps
(the tree's own estimate; the offset check below gives the extracted
figures).

Sign-off and own checks
-----------------------

The level's whole sign-off with ``--record`` (``scripts/signoff.sh
cardigan_seq_compact_b``, on the build of commit 073a43b) passed 29 checks
and ended in SIGNOFF FAIL on ``faults`` alone: the scan check stopped on the
flip-flops of the added clusters, which it did not yet know as spares, so
the scan fault could not be planted on a passing check. Commit df3eae5
taught the scan and cell checks the added clusters' names, and ``signoff
run --only faults`` then caught 9 of 9. The record figures went into
``runs/signoff.csv``::

  figures: synth_cells=46522 die_area_um2=16575 core_area_um2=15459 cell_area_um2=8302.6
           wire_length_um=2.5001e+05 power_mw=147.53 setup_slack_ns=0.048482 hold_slack_ns=0.012586

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cardigan_seq_compact``
     - ``cardigan_seq_compact_b``
   * - Setup at SS, ``func``
     - +30.3 ps
     - +48.5 ps (history chain)
   * - Output setup at SS, the 8 clamped pins
     - +253 to +271 ps
     - +132.2 to +150.3 ps
   * - Output setup at SS, the other 104 pins
     - +248 ps worst
     - +241.4 ps worst
   * - Hold at FF
     - +13.3 ps
     - +12.6 ps
   * - Insertion, skew
     - 273 ps, 33 ps
     - 256 ps, 30 ps
   * - Bank offsets as built, SS / FF
     - -53 to -55 / -31 to -34 ps
     - -37 to -40 / -20 to -22 ps
   * - Gate clock pins as built, SS / FF
     - -84 to -86 / -48 to -51 ps
     - -68 to -71 / -37 to -40 ps
   * - Hold buffers
     - 3.03% (3,225)
     - 2.96% (3,105; 7 ahead of the scheduled banks against 81 with every offset at 0)
   * - SLVT, LVT
     - 1.19%, not given
     - 0.99% (518 cells), 13.27%
   * - Worst slew at SS (sign-off)
     - within 320 ps
     - 278.9 ps; the write data bit that the slew ECO left reads below that
   * - Drop on the stream, VDD / VSS
     - 1.09% / 1.29%
     - 1.10% / 1.09%; with all 16 gates open 1.15% / 1.10% at 170.54 mW
       (``make drop-reference``)
   * - Power on the stream (sign-off)
     - 147.28 mW
     - 147.53 mW
   * - Coverage, mutants
     - 99.60 / 98.97%; 30 of 30, 19 of 20
     - 99.61 / 99.49%; 30 of 30, 19 of 20

The own checks passed: the floorplan check with the spare groups, the cell
check (spares counted apart: 949 cells and 73 ties), scan shift through all
16 chains and capture (10,639 flip-flops compared, 73 spare flip-flops on no
chain), the four-state reset check, the clock-gate bench with its 16 bank
gates, the bank gate bench with ``+eco2=1``, the clock tree and offsets, the
drop map, power per mode and the abstract check. The views check failed on 4
items, ``reg_req``'s hold in the shift and capture modes at SS, which the
views read 12.5 ps below flat timing. ``make views-path``'s reading of the
same path, stage by stage, gives the cause: the view writer's timer reads
the two inputs of the AO32 that ends the path as switching together, 41.15
ps against 46.82 ps flat, and the capture clock through the root mux 6.5 ps
later. Read one input at a time the view gives 81.25 ps against flat's
76.67. This is the timer reading of ECO 2's views miss, and the row stands in
the pending list with a ``tool:`` reason; every figure it moves is
pessimistic.

Power per mode at TT (``make GRADE=cardigan_seq_compact_b power-modes``)
gives 146.94 mW on the stream, 57.38 mW idle and 82.03 mW over the whole
run, and with the 16 gates held open 169.95, 103.40 and 122.69 mW. ECO 1's
rule gives bounds of 148.64 mW on the stream and 59.08 mW idle, over the
derivative's, so they are capped at 148.35 and 58.91 mW; whole run 103 mW as
a cap. Each bank's clock power is 2.859 mW, so one gate held open idle gives
60.24 mW (over by 1.33 mW) and one shadow gate on the stream 149.80 mW (over
by 1.45 mW).

What was not run
----------------

Neither a second floorplan nor a second outline was tried, since the first
routed clean and met timing. The slew margin of run 3 was not tried at any
value between 10% and 30%.
