# Cardigan-SEQ

Cardigan-SEQ is the settling and input-history equalizer of one interleaved
RF-sampling ADC. It takes 8 samples of 12 bits in every cycle of `core_clk`,
removes the charge that each of the 16 track-and-hold phases keeps from its
last conversion and the leak of each sample into the next one, and delivers
8 corrected samples of 14 bits per cycle, never stalling. Software adapts the
coefficients through a 32-bit register port on `reg_clk`. The block is one
flat level in ASAP7 with 24 SRAM macros, in two speed grades built from the
same RTL, outline and pins: `cardigan_seq` with `core_clk` at 1.0625 GHz
(released as 1.0 to 1.7) and `cardigan_seq_1200` at 1.2 GHz (added in 1.1,
signed off in 1.2 to 1.7). The table
`constraints/grades.txt` sets each grade's period, and `GRADE=cardigan_seq_1200`
takes any make target to the faster grade, which builds in `build/g1200/`.
ECO 1 gives each of the 16 coefficient banks a clock gate on its chip enable,
as a patch to a copy of the frozen RTL and a scripted stage on each grade's
signed-off layout; `ECO=eco1` takes a target to the ECO level of the grade
(`cardigan_seq_eco1`, `cardigan_seq_1200_eco1`), which builds in `build/eco1/`
and `build/g1200/eco1/` (`eco/README.rst`). Both ECO levels were released in
1.3 to 1.7. Since 1.4, power and static drop are counted on the stream, the
part of the testbench's workload run in which a block arrives in every
cycle (`runs/power_stream.rst`). The compact derivative `cardigan_seq_compact`
carries ECO 1's function, synthesized from the patched copy, in a die of
156.60 by 105.84 um (80% of the released die) with spare cells in its base;
`GRADE=cardigan_seq_compact` takes a target to it, in `build/compact/`
(document "Compact derivative floorplan", `runs/compact.rst`). ECO 2 changes
the derivative in the metal layers alone, from its spare cells: no output
slot carries -8192, and the identifier reads 0x53455102
(`cardigan_seq_compact_eco2`, `GRADE=cardigan_seq_compact ECO=eco2`, in
`build/compact/eco2/`; `runs/eco2.rst`). It misses the output budget on five
pins and is not signed off; releases 1.6 and 1.7 carry it as open. Base
revision B, `cardigan_seq_compact_b`, carries ECO 2's function in a new base
of the derivative's outline, with spare clusters beside the registers where
late changes land (`GRADE=cardigan_seq_compact_b`, in `build/compact_b/`;
`runs/compact_b.rst`), and replaces ECO 2 for the next chip.

Every level but ECO 2 is laid out again with the reset synchronizers of
design review R61. Each reset input clears only its synchronizer's first
stages, and each domain's reset rises and falls on an edge of its own clock,
so that no register takes an asynchronously asserted reset as a synchronous
term (`make check-resets`, `runs/resets.rst`). ECO 2 is a metal change of the
derivative's earlier base and does not carry the fix. Its own steps stay in
the tree, outside CI and `make signoff`, and run at commit 1e1689e.

![Routed layout](doc/pictures/routed_small.png)

## Releases

Release 1.0 is commit 8ec8261 (grade `cardigan_seq`). A clean checkout of it
rebuilt every stage with `make signoff`, and the release run `signoff run
signoff/cardigan_seq.toml --release` on that build ended in **SIGNOFF PASS**
(31 checks, all 12 faults caught, the record within its bounds, nothing
pending; `runs/release_r1.rst`). What a release holds, and how to rebuild it,
is in the document "Cardigan-SEQ release notes"; how the top level uses the
block is in "Cardigan-SEQ integration" (both in `doc/`).

Release 1.1 is commit d25646b. It adds speed grade 1200 beside the released
grade. A clean checkout placed beside the locked limits rebuilt both grades
with `make signoff` (at 9702c84, whose build inputs are those of d25646b), and
the release runs on that build gave **SIGNOFF PASS** for `cardigan_seq` (31
checks, 12 of 12 faults, record and lock met) and SIGNOFF FAIL for
`cardigan_seq_1200` on its four listed misses alone (27 checks passed, 12 of
12 faults, record and lock met; `runs/release_r2.rst`). Grade 1200 is released
with those misses and is not signed off.

Release 1.2 is commit 35ceedf. It signs grade 1200 off: the testbench's
core-clock wait no longer depends on the phase at which it is called (design
review R33), and the power-mode bench runs at the grade's period. A clean
checkout placed beside the locked limits rebuilt both grades with `make
signoff` (at c14e4f3, whose build inputs are those of 35ceedf), and the
release runs on that build, with the checkout at 35ceedf, gave **SIGNOFF
PASS** for `cardigan_seq` and **SIGNOFF PASS** for `cardigan_seq_1200` (31
checks each, 12 of 12 faults, record and lock met, nothing pending; every own
check passing in both; `runs/release_r3.rst`).

Release 1.3 is commit ea09721. It adds ECO 1, the clock gates of the 16
coefficient banks, as the levels `cardigan_seq_eco1` and
`cardigan_seq_1200_eco1` on the two grades' signed-off layouts, and releases
both grades again unchanged. A clean checkout of ea09721 placed beside the
locked limits rebuilt all four levels with `make signoff` (SIGNOFF PASS at
each level: 31 checks for the grades, 32 for the ECO levels), and the four
release runs on that build gave **SIGNOFF PASS** at all four levels (31
checks for each grade, 32 for each ECO level with its frozen table; 12 of 12
faults, record and lock met and nothing open at each; `runs/release_r4.rst`). Every own check passed but `make check-gates` on the
two ECO levels, which release 1.4 mends.

Release 1.4 is commit 3116e85. It counts power and static drop on the
stream, releases all four levels of 1.3 again with their layouts and views
unchanged (both grades' stream drops are within 2%, so the grids stay), sets
ECO 1's power bounds again, and teaches the clock-gate testbench the bank
gates. A clean checkout placed beside the locked limits rebuilt all four
levels with `make signoff` (at 4cde113, moved to 3116e85, which adds only the
window's record rows, before the ECO levels' sign-off, where the grades'
sign-off ran again with SIGNOFF PASS; the details are in
`runs/release_r5.rst`), and every own check passed, the ECO levels' drop
maps with the script as mended in 04c523a. The four release runs on
that build at 3116e85 gave **SIGNOFF PASS** at all four levels: 31 checks for
each grade and 32 for each ECO level, 12 of 12 faults, record 18 of 18 and
lock met, nothing open.

Release 1.5 is commit 1d96b03. It adds the compact derivative
`cardigan_seq_compact` and releases the four levels of 1.4 again with their
layouts, netlists and views unchanged. A clean checkout placed beside the
locked limits rebuilt all five levels with the scripts of `make signoff` (at
6038379, moved to 1d96b03, which rewrites one fault's patch that no longer
applied, before the ECO levels' and grade 1200's sign-off; the released
grade's sign-off ran again there with SIGNOFF PASS), and every own check
passed at every level. The five release runs on that build at 1d96b03 gave
**SIGNOFF PASS** at all five levels: 31 checks for each grade and for the
derivative, 32 for each ECO level, 12 of 12 faults, record 18 of 18 and lock
met, nothing open (`runs/release_r6.rst`).

Release 1.6 is commit 0401693. It adds ECO 2 on the compact derivative,
`cardigan_seq_compact_eco2`, which is **not signed off**, and releases the
five levels of 1.5 again with their views unchanged (their layouts and
netlists were compared with 1.5's through the views and the record alone,
since 1.5 kept no digests of them). A
clean checkout of it placed beside the locked limits rebuilt all six levels
with the scripts of `make signoff`, three chains side by side; the five
released levels passed sign-off and every own check, and every committed
view equals the rebuilt one. The release runs on that build gave **SIGNOFF
PASS** at the five released levels (31 checks for each grade and the
derivative, 32 for each ECO 1 level, 12 of 12 faults, record 18 of 18 and
lock met, nothing open) and SIGNOFF FAIL at ECO 2 on its output setup at SS
alone (-61.2 ps, the pending row), with its other 31 checks passing
(`runs/release_r7.rst`, which lists the digest of every level's final DEF
and netlist).

Release 1.7 is commit 727b9f6. It adds base revision B of the compact
derivative, `cardigan_seq_compact_b`, and releases the six levels of 1.6
again with their final DEFs, netlists and views unchanged (equal to 1.6's
digests). A clean checkout placed beside the locked limits rebuilt all seven
levels with the scripts of `make signoff` from commit 129aa03, at most three
whole sign-offs side by side; two faults found on the way were mended in
406b9d2 (ECO 2's own checks read a missing offset table) and 727b9f6
(revision B's views fault planted against its abstract check), and the runs
they touched were made again there. The release runs gave **SIGNOFF PASS**
at the six levels other than ECO 2 (revision B: 31 checks, 12 of 12 faults,
record 18 of 18, lock met) and SIGNOFF FAIL at ECO 2 on its output setup
alone (`runs/release_r8.rst`). Revision B's views check stays open on a
`tool:` row.

Releases 1.0 to 1.7 carry the reset synchronizers before the fix of design
review R61, in which a reset asserted close to a clock edge can make the
register port perform an access that the master never named, or
acknowledge with read data of two reads. No release carries the fix yet.
The six levels other than ECO 2 are laid out again with it and pass the
sign-off command at the commits named under "Targets and results"; no
release run (`--release`) and no rebuild in a clean checkout was made for
them.

## Targets and results

Every figure below comes from the whole sign-off with `--record` and the own
checks of each grade's layout with the reset fix (layout inputs of commit
6b33044, runs `signoff` and `g1200`; the records committed in b63dcff and
d74d4dd). The layouts were built again byte for byte (LEF and Liberty views
unchanged) and signed off again with the views that carry the new reset
comments of the constraints (aabf4ab). Power and drop on the stream come from the same sign-off. The
power per mode comes from `make power-modes` of each grade at commit 9a589b7,
on the layouts before the reset fix, since that target is not run again on
the grades; the whole-run drop is not run again either. The macros have
typical-only views, so every timing, power and drop figure that involves them
is an estimate.

| Target | Specification | `cardigan_seq`, run `signoff` | `cardigan_seq_1200`, run `g1200` |
|---|---|---|---|
| `core_clk` | 1.0625 GHz, 1.2 GHz | 941.176 ps | 833.333 ps |
| Throughput | 8 samples per cycle | 8 (bench `workload`) | 8 (bench `workload` at 833 ps) |
| Cells | about 50,000 | 46,230 after synthesis, 52,582 placed | 46,979 after synthesis, 53,184 placed |
| Outline | die at most 20,913.6 um2, 1.5:1 | 176.04 x 118.80 um, 59.0% of the core used | the same outline, 59.2% used |
| Setup at SS, three modes | no negative slack | +30.2 ps (`func`), +866.2 ps (`shift`, `capture`) | +29.8 ps (`func`), +810.7 ps (`shift`, `capture`) |
| Hold at SS/TT/FF, three modes | no negative slack | +12.4 ps at FF (each mode) | +11.3 ps at FF (each mode) |
| `core_clk` insertion delay | at most 350 ps at every sink | 258.7 ps over 10,598 sinks | 266.4 ps over 10,598 sinks |
| Skew among unscheduled sinks | at most 80 ps | 28.0 ps | 26.4 ps |
| Scheduled offsets | within +-120 ps | 16 bank clocks, planned -50 ps, built -49 to -57 ps at SS, -27 to -36 ps at FF | the same 16, built -45 to -50 ps at SS, -26 to -32 ps at FF |
| Hold buffers | under 10% of cell area | 3.16% (3,220; shift 1,013, capture 153) | 3.28% (3,436; shift 1,064, capture 227) |
| SLVT share | at most 32% of cells (own budget 20%) | 0.98% (516 cells) | 1.60% (849 cells) |
| LVT share | reported | 13.59% (7,144 cells) | 18.19% (9,672 cells) |
| Static IR drop on the stream | at most 2% per rail | 1.76% VDD, 1.65% VSS | 0.95% VDD, 0.92% VSS |
| Reset inputs | reach only their synchronizers | `make check-resets`: 2 and 4 synchronizer pins, the 33 masked outputs, nothing else | the same |
| Routing | M1 to M7, no violation | 0 router violations, DRC clean beyond the stock markers, LVS clean | the same |
| Coverage | 90% lines and branches | 99.61% and 98.98% | 99.61% and 98.98% |
| Mutants | 85% all, 70% control | 29 of 30 (96.7%) and 19 of 20 (95.0%) | 29 of 30 (96.7%) and 19 of 20 (95.0%) |
| Power on the stream | reported | 170.4 mW (134.3 mW in the banks) | 187.0 mW (146.2 mW in the banks) |
| Power per mode at TT, `make power-modes` (commit 9a589b7, layouts before the fix) | reported | stream 169.8, whole run 122.6, idle 103.2, shift 55.4, capture 56.4 mW | stream 186.6, whole run 131.8, idle 111.3, shift 55.5, capture 56.6 mW |

Each grade's offset table (`doc/offset_table.rst`, `doc/offset_table_1200.rst`),
written by the offset check, gives every scheduled sink with the hold at FF
and the setup at SS of the paths on both sides of it, as built at each corner
and without the offset, and the hold buffers that the offsets save against a
layout with every offset at 0 (180 in the released grade, 169 in grade 1200).
The drop map `doc/pictures/drop_map_vdd.png` shows the released grade's VDD
drop on the stream, highest at the column of residue banks; neither grade
exceeds 2%, so both keep their grids and layouts. The figures that sign-off
compares on every run stand in `runs/signoff.csv`,
and `runs/worst_paths.rst` and `runs/worst_paths_1200.rst` list the worst setup
and hold paths of each mode by class.

The records `runs/g1200_trial.rst` and `runs/g1200_closure.rst` follow grade
1200 from the released layout timed at 833 ps (-88.5 ps at 647 endpoints)
through synthesis against the period, a slew ECO on the routed database and a
denser grid to the layout signed off before the reset fix, whose settings the
layout with the fix keeps.

### ECO 1 levels

Each ECO level is judged on its own layout run, `signoff_eco1` and
`g1200_eco1`, with the same limits as its grade and its own power targets.
The ECO stage ran on each grade's layout with the reset fix, in the form of
commit 33540c8: it moves the bank clock branch up the tree (on the released
grade a new BUFx3 buffer on the clock mux's net feeds the branch, on grade
1200 the branch root hangs on the root buffer's net) and then gives each
bank the gate that brings it back to its arrival as built
(`runs/eco1.rst`). The figures come from the whole sign-off with `--record`
and the own checks of those runs (views committed in 8f2ccbc and d4f7d25,
records in 9bbb613), and power per mode from `make ECO=eco1 power-modes` at TT
on the same layouts, with the bounds of `eco/power_targets.txt`. Every power
figure includes the banks and is an estimate.

| Target | Specification | `cardigan_seq_eco1` | `cardigan_seq_1200_eco1` |
|---|---|---|---|
| Power on the stream | at most 148.37 mW, 162.36 mW | 146.68 mW (sign-off 147.29 mW) | 160.38 mW (sign-off 160.97 mW) |
| Power, whole workload run | at most 103 mW, 110 mW | 81.83 mW | 85.11 mW |
| Power, idle | at most 58.91 mW, 61.29 mW | 57.24 mW | 59.20 mW |
| Power, shift and capture | reported | 51.06 and 54.53 mW | 51.10 and 54.87 mW |
| Setup at SS, three modes | no negative slack | +30.2 ps (`func`), +866.2 ps | +29.8 ps (`func`), +810.8 ps |
| Hold at FF, three modes | no negative slack | +12.4 ps | +11.3 ps |
| `core_clk` insertion delay | at most 350 ps | 259.5 ps | 268.5 ps |
| Skew among unscheduled sinks | at most 80 ps | 28.1 ps | 26.4 ps |
| Bank offsets as built | within +-120 ps (own plan -50 +-15 ps) | -40 to -44 ps at SS, -23 to -28 ps at FF | -45 to -52 ps at SS, -27 to -33 ps at FF |
| Gate clock pins | within +-120 ps | -88 to -91 ps at SS, -50 to -54 ps at FF | -96 to -100 ps at SS, -57 to -62 ps at FF |
| Hold buffers | under 10% of cell area | 3.16% (3,220), none added | 3.28% (3,436), none added |
| SLVT and LVT share | at most 32% | 1.01% and 13.58% | 1.63% and 18.17% |
| Static IR drop on the stream | at most 2% | 1.69% VDD, 1.63% VSS | 0.95% VDD, 0.90% VSS |
| Frozen layout | ports, pins, outline, placement kept | frozen 5 of 5, no cell moved | frozen 5 of 5, no cell moved |
| DRC, LVS, router | clean | clean, clean, 0 violations | the same |
| Coverage | 90% lines and branches | 99.61% and 99.49% (the main bench with the bank gate bench) | the same |
| Mutants | 85% all, 70% control | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 |

The offset tables `doc/offset_table_eco1.rst` and
`doc/offset_table_1200_eco1.rst` give every bank and gate with the paths
that it serves, and `runs/worst_paths_eco1.rst` and
`runs/worst_paths_1200_eco1.rst` the worst paths by class. The pictures
`doc/pictures/routed_eco1_small.png` and `doc/pictures/eco1_bank_gate.png`
show the routed block and one bank with its gate.

### Compact derivative

The derivative is judged on its own layout run, `compact`, with every limit of
the released grade but the outline and its own power bounds. The figures come
from its whole sign-off with `--record` and its own checks on its layout with
the reset fix (layout inputs of commit 6b33044 with the clock-offset stage of
c0ccf5d, views committed in 59d0ee9 and, with the new reset comments of the
constraints, 1655f3c, record in 753a7e2), and power per mode from `make
GRADE=cardigan_seq_compact power-modes` on the same layout, whose bounds were
written again by their rule (fc2f0fc; `runs/compact.rst` follows the
derivative's first layout). The drop with
every gate held open was not run again. Every power figure includes the banks
and is an estimate.

| Target | Specification | `cardigan_seq_compact`, run `compact` |
|---|---|---|
| Outline | die at most 16,730 um2, 1.5:1 | 156.60 x 105.84 um, 16,574.5 um2; 75.2% of the core placed and routed |
| Cells | about 50,000 | 46,085 after synthesis; 51,821 function cells placed, and apart from them 624 spare cells (87.5 um2) and 48 tie cells |
| Density by region | about 78% | as placed 73.4, 72.5, 77.3% (lane, coefficient, history) |
| Setup at SS, three modes | no negative slack | +36.4 ps (`func`), +895.2 ps (`shift`, `capture`) |
| Hold at FF, three modes | no negative slack | +12.5 ps |
| `core_clk` insertion delay | at most 350 ps at every sink | 256.0 ps |
| Skew among unscheduled sinks | at most 80 ps | 29.2 ps |
| Bank offsets as built | within +-120 ps | -53 to -56 ps at SS, -28 to -31 ps at FF (gated banks from the root net) |
| Gate clock pins | within +-120 ps | -84 to -87 ps at SS, -45 to -48 ps at FF |
| Hold buffers | under 10% of cell area | 2.87% (2,967; shift 1,046, capture 59) |
| SLVT share | at most 32% | 1.14% (593 cells) |
| Static IR drop on the stream | at most 2% | 1.10% VDD, 1.05% VSS |
| Power on the stream | at most 148.37 mW | 146.72 mW (sign-off 147.32 mW) |
| Power, idle | at most 58.91 mW | 57.34 mW |
| Power, whole workload run | at most 103 mW | 81.91 mW |
| Reset inputs | reach only their synchronizers | `make check-resets` passes |
| Routing | M1 to M7, no violation | 0 router violations, DRC and LVS clean |
| Coverage | 90% lines and branches | 99.61% and 99.49% |
| Mutants | 85% all, 70% control | 30 of 30 and 19 of 20 |

The offset table `doc/offset_table_compact.rst`, the worst paths
`runs/worst_paths_compact.rst`, the drop map
`doc/pictures/drop_map_vdd_compact.png` and the routed block
`doc/pictures/routed_compact_small.png` belong to the level.

### ECO 2 on the compact derivative

ECO 2 does not carry the reset fix. It is a metal change of the derivative's
earlier base, its spare mapping rests on that base's netlist, and it is
neither built in CI nor by `make signoff` any more. This section describes
the build of commit 1e1689e (release 1.7), at which its own steps run.

`cardigan_seq_compact_eco2` is the derivative changed in the metal layers
alone: a clamp that keeps every output slot at -8191 or above, and the
identifier 0x53455102, made from 126 of the base's spare cells on a copy of
the derivative's routed layout (layout run `compact_eco2`, `runs/eco2.rst`).
The figures come from its whole sign-off with `--record` and its own checks
on the build of commit 68c04bb, power per mode from `make
GRADE=cardigan_seq_compact ECO=eco2 power-modes` on the same layout; the
rebuild of release 1.6 (commit 0401693) gave the same final DEF and netlist
byte for byte, and its sign-off the same figures. The level
is **not signed off**: five of the eight clamped pins miss the output budget,
which the pending list holds with its cause.

| Target | Specification | `cardigan_seq_compact_eco2`, run `compact_eco2` |
|---|---|---|
| Function | outputs max(sat_14, -8191), ID 0x53455102 | bench 11 of 11 runs with `+eco2=1` (`clamp` among them); equivalent to the resynthesized patched copy; `make eco2-prove` 11 of 11 |
| Metal-only | base layers, ports, pins, outline and clock tree kept | frozen 6 of 6; 126 spares used, no cell added, removed, resized or moved; 282 nets rerouted, all of them changed ones (`make eco2-wires`); masks M1 to M7 and V1 to V6 |
| Setup at SS, three modes | no negative slack | **-61.2 ps** at `out_data[56]` (output budget, 5 of 8 clamped pins; pending); every register path met |
| Hold at FF, three modes | no negative slack | +13.3 ps |
| `core_clk` insertion delay | at most 350 ps at every sink | 273 ps |
| Skew among unscheduled sinks | at most 80 ps | 32 ps |
| Bank and gate offsets as built | within +-120 ps | the derivative's within 1 ps; 0 hold buffers at the banks |
| Hold buffers | under 10% of cell area | 3.03% (3,225), none added |
| SLVT share | at most 32% | 1.19% (629 cells) |
| Static IR drop on the stream | at most 2% | 1.09% VDD, 1.29% VSS |
| Power on the stream | at most 148.35 mW | 146.78 mW (sign-off 147.42 mW) |
| Power, idle | at most 58.91 mW | 57.25 mW |
| Power, whole workload run | at most 103 mW | 81.87 mW |
| Routing | M1 to M7, no violation | 0 router violations, DRC and LVS clean |
| Coverage | 90% lines and branches | 99.61% and 98.97% |
| Mutants | 85% all, 70% control | 30 of 30 and 19 of 20 |

The views (`views/cardigan_seq_compact_eco2/`) read the clamped pins up to
39 ps later than flat timing, so the views check fails on those 8 pins and
stands in the pending list too. `doc/pictures/routed_compact_eco2_spares.png`
shows the used spares and changed wires by cone, and
`runs/worst_paths_compact_eco2.rst`, `doc/offset_table_compact_eco2.rst` and
`runs/eco2_clock_to_output_SS.tsv` belong to the level.

### Base revision B of the compact derivative

`cardigan_seq_compact_b` carries ECO 2's function (the clamp and ID
0x53455102) in a new base: ECO 2's patched copy synthesized from the start
and laid out in the derivative's outline and floorplan, with 25 spare
clusters added beside the output, input and read data registers (layout run
`compact_b`, `runs/compact_b.rst`, document "Compact derivative floorplan,
base revision B"). It replaces ECO 2 for the next chip. The figures come
from its whole sign-off with `--record` and its own checks on its layout
with the reset fix (layout inputs of commit 6b33044, views committed in
3bcff89 and, with the new reset comments of the constraints, 1655f3c, record
in ab09a00), and power per mode from `make
GRADE=cardigan_seq_compact_b power-modes` on the same layout, whose bounds
were written again by their rule (9626bca). The drop with every gate held
open (`make drop-reference`) was not run again. Every power figure includes
the banks and is an estimate.

| Target | Specification | `cardigan_seq_compact_b`, run `compact_b` |
|---|---|---|
| Function | outputs max(sat_14, -8191), ID 0x53455102 | bench with `+eco2=1` (`clamp` among its runs) and the bank gate bench with the same setting pass; equivalent to the resynthesized patched copy |
| Outline | die at most 16,730 um2, 1.5:1 | the derivative's 156.60 x 105.84 um, 16,574.5 um2; abstract equal to the derivative's; 75.4% of the core placed and routed |
| Cells | about 50,000 | 46,392 after synthesis; 51,986 function cells placed, and apart from them 936 spare cells (131.2 um2) and 72 tie cells |
| Density by region | about 78% | as placed 73.6, 72.4, 77.7% (lane, coefficient, history) |
| Setup at SS, three modes | no negative slack | +32.7 ps (`func`), +926.3 ps (`shift`, `capture`) |
| Hold at FF, three modes | no negative slack | +11.0 ps |
| `core_clk` insertion delay | at most 350 ps at every sink | 256.2 ps |
| Skew among unscheduled sinks | at most 80 ps | 31.3 ps |
| Bank offsets as built | within +-120 ps | -39 to -41 ps at SS, -21 to -23 ps at FF |
| Gate clock pins | within +-120 ps | -70 to -72 ps at SS, -38 to -41 ps at FF |
| Hold buffers | under 10% of cell area | 3.01% (3,130; shift 1,080, capture 32) |
| SLVT share | at most 32% | 0.84% (435 cells) |
| Static IR drop on the stream | at most 2% | 1.09% VDD, 1.44% VSS |
| Power on the stream | at most 148.28 mW | 146.58 mW (sign-off 147.27 mW) |
| Power, idle | at most 58.91 mW | 57.31 mW |
| Power, whole workload run | at most 103 mW | 81.80 mW |
| Reset inputs | reach only their synchronizers | `make check-resets` passes |
| Routing | M1 to M7, no violation | 0 router violations, DRC and LVS clean |
| Coverage | 90% lines and branches | 99.61% and 99.49% |
| Mutants | 85% all, 70% control | 30 of 30 and 19 of 20 |

The views check fails on 4 items, `reg_req`'s hold in the test modes read
11.1 ps pessimistic by the view writer's timer, which stands in the pending
list with a `tool:` reason. The offset table `doc/offset_table_compact_b.rst`,
the worst paths `runs/worst_paths_compact_b.rst`, the drop map
`doc/pictures/drop_map_vdd_compact_b.png`, the routed block
`doc/pictures/routed_compact_b_small.png` and the spare clusters by group
with the clamp cones `doc/pictures/routed_compact_b_spares.png` belong to
the level.

## Status

RTL freeze: the RTL was frozen at commit c10e0c2, and with it the outline
above, which the limits hold as a goal for both grades. The reset fix of
design review R61 (commit 8d89967) is the only change to `rtl/` since.

Six levels carry the reset fix of R61 and are laid out again with it, and
all six pass the sign-off command on their new layouts: both grades, ECO 1
on both grades (laid out by the ECO stage of commit 33540c8), the compact
derivative and its base revision B. Every own check passes at each of them
but revision B's views check (a `tool:` row). ECO 2 does not
carry the fix and is not signed off: it misses the output budget on five
clamped pins, which the metal layers cannot close, and base revision B
carries its function for the next chip instead. ECO 2 is no longer built;
its pending rows below stand for the build of commit 1e1689e.

Closed: specification and interface specification, the design review (R1 to
R60), the reference model, the full-size RTL and its testbenches, constraints
for the functional, shift and capture modes with the period set per grade in
one table, synthesis at `COEF_WIDTH` = 14, floorplan, power grid, scan (16
chains, shift and capture simulated), clock tree with scheduled offsets,
routing, GDS, the whole sign-off in three modes at SS, TT and FF, the
project's own checks and their faults in sign-off, the hand-off views for the
top, the integration notes, CI and releases 1.0 to 1.7. For grade 1200:
synthesis, layout, the slew ECO, the grid, timing, electrical, drop, DRC, LVS,
views, every own check, the bench, coverage and mutants at 833.333 ps, and the
whole sign-off. For ECO 1 on both grades: the patch, synthesis and equivalence
of the patched copy, the proof of the patched against the frozen RTL, the ECO
stage, the bank gate bench and its faults, the whole sign-off of both ECO
levels with their frozen tables, the power targets, the offset tables with the
gates, the views, the integration notes and the design review (R34 to R39).
For the power at the sustained workload (R40 to R44): the stream window in the
testbench, sign-off and `make power-modes`, power and drop of all four levels
on it, the drop maps, the grid decision (no change, both grades within 2%),
the ECO bounds set again, and the bank gates in the clock-gate testbench, so
that `make check-gates` passes on all four levels. For the compact derivative
(R45 to R51): its level, floorplan in the smaller outline, spare cells, grid,
tree through the bank gates with its own offset table, layout with no
overflow and no router violation, whole sign-off (SIGNOFF PASS), every own
check, views, power bounds by ECO 1's rule, the drop with every gate open,
the integration notes, CI and release 1.5. For ECO 2 on the derivative (R52
to R56): the patch and its proof, the bench with the level's setting and its
clamp run, the cones on the spare kinds, the reach table and mapping, the
metal-only stage with every other net held, the level's whole sign-off
(every check but the output budget and the views that it needs), every own
check with the spare-aware floorplan and cell checks, the power within the
derivative's bounds, the views, the integration notes and CI. For base
revision B (R57 to R60): its level on ECO 2's patched copy, the spare groups
and their 10 um check, the layout with 0 router violations, the whole
sign-off, every own check but the views check below, the abstract equal to
the derivative's, power bounds by ECO 1's rule capped at the derivative's,
the drop with every gate open, the picture of the spare groups and clamp
cones, the integration notes and CI; the bank gate bench with the
identifier's setting, in ECO 2's sign-off again. For the reset fix (R61):
the synchronizers and output masks, the specification's reset section, the
reset input check with its spoiled copy in CI and in every level's own
checks, the new layouts of the six levels with their whole sign-off, own
checks, views, records, offset tables, pictures and power bounds, the
integration notes and CI; the ECO 1 stage on the new grade trees (the bank
branch moved up the tree, each gate ahead of or in place of its leaf buffer),
with both ECO 1 levels' offset checks met and grade 1200's hold miss gone,
and the derivative's stream bound written again by its rule (148.37 mW).

Open, in `signoff/pending`:

- `cardigan_seq_compact_eco2`, output setup at SS: -61.2 ps on 5 of the 8
  clamped pins. The clamp needs 12 logic cells a slot, and the base has 36
  within 25 um of the output registers against 96, so five slots reach 30
  to 50 um west. Three attempts are on record (`runs/eco2.rst`); a
  base-layer change, the clamp cones beside the output registers, would
  close it and was not made.
- ECO 2's views check (`tool:`): the view writer's timer reads inputs on a
  shared net as switching together, and the spares' tied input pairs put the
  clamped pins up to 34 ps (39 in the test modes) later in the views than in
  flat timing, and `out_data[56]` 28.4 ps earlier at hold; both pessimistic
  (`make views-path`, `runs/eco2_views_arrivals.tsv`).
- `cardigan_seq_compact_b`'s views check (`tool:`): the same timer reading
  puts `reg_req`'s hold in the test modes 11.1 ps below flat timing at SS on
  the layout with the reset fix, 4 misses against the check's 10 ps;
  pessimistic. The views are written one corner a session, and the miss
  stays. The views are committed with the row named. The level's sign-off
  passes; this own check alone is open.

Every other level has nothing pending.

Known weaknesses, none of which is a target of the specification:

- The latest unscheduled `core_clk` sink arrives at 258.7 ps (266.4 ps in
  grade 1200), over the plan's 230 ps budget, so a future late offset can be
  at most 83 to 91 ps rather than 120 ps. No late offset is used.
- Each reset's assertion is taken by one flip-flop that samples an
  asynchronously cleared stage (the synchronizer's last stage, and for the
  register port its second), with a clock period to settle. No MTBF figure
  is computed for it.
- The core reset masks `out_valid` and `out_data` through a gate behind the
  output registers, and its path from the synchronizer's last stage is now
  the latest at the outputs: the released grade's views give up to 539 ps
  from the clock at SS against 428 ps before the fix. Setup at SS still
  passes at every level, and revision B's smallest output slack is +99.6 ps
  (`out_data[83]`).
- `make check-resets` judges the netlist's structure through the timer's
  clear arcs. No timed simulation places a reset inside the window before an
  edge.
- The grades' power per mode and the drop with every bank gate held open of
  the derivative and revision B were not run on the layouts with the reset
  fix; the figures above name their earlier runs.
- The router's own timer reads slew on resistive nets far below extraction
  (96 ps against 328 ps on one net), so the flow ends with a slew ECO that
  reads the extracted layout in OpenROAD.
- Two mutants survive the sign-off bench of each grade. The clock-gate
  testbench (`make check-gates`) catches one and holds the other equivalent
  under its shadow-set assertion (`runs/function_r2.rst`).
- The clock-gate testbench runs `core_clk` at 941 ps in both grades; it
  judges the gates against activity, not timing.
- The reg_clk tree of the released levels is not balanced against the core
  tree in the test modes; hold repair pads those paths instead (153 capture
  hold buffers in the released grade, 227 in grade 1200). The compact
  derivative delays its reg_clk tree at the root and needs 59,
  revision B 32.
- The capture cycle is simulated for one random pattern; there are no ATPG
  patterns and no fault coverage figure.
- The testbench's `resets` run pulses the core reset in the same cycle for
  off = 0 and off = 1 at periods where the call falls past the quarter point,
  so one phase point fewer is tried there than intended (release 1.2). The
  testbench is locked but for the stream window of release 1.4.
- An ECO level's drop with the other set of banks active is not run; it is
  bounded by the grade's stream drop, in which every bank is clocked on the
  same grid and placement.
- The simulator counts activity only to the end of a run, so `make
  power-modes` simulates the workload three more times to count the stream
  as the difference of two counts.
- An ICG takes 15 ps or more longer than a clock buffer, so ECO 1 moves the
  bank clock branch up the tree to give the banks their built arrivals back.
  On the released grade a new BUFx3 buffer on the clock mux's net feeds the
  branch root, and the gates stand in the leaf buffers' places; the 16 leaf
  buffers stay placed (the placement is frozen) with their inputs on the
  gates' ties and drive nothing. On grade 1200 the branch root hangs on the
  root buffer's net, which moves the registers' mean `core_clk` arrival
  1.6 to 1.8 ps later in the views (all of them together, so no register
  path changes). The stage judges moves by placement estimates; on grade
  1200 a branch buffer that the estimates put 6.8 ps late came out with one
  bank 3.4 ps outside the offset plan, and the lift was kept instead.
- The proof of the patched against the frozen RTL covers the residue lane,
  the only source that the patch changes; three proofs of the whole block
  gave no answer within 30 minutes. The bank model ignores an edge with
  `ce_in` low, so that proof cannot see an extra clock edge; the gate bench
  can.
- The bank gate bench counts in the ECO levels' coverage and mutants but not
  at a release, where the main bench alone must meet the bars.
- The bank gate bench takes the level's identifier by the bench setting
  `+eco2=1` (design review R60). Its closing line still reads "banks clocked
  otherwise than their chip enables" when the identifier is the error, since
  the bench changed by added lines alone; the error line names the
  identifier.
- ECO 2 reroutes the whole of each tapped register output, not just a branch
  to its cluster, and the wires to the clusters slow the other 104 output
  pins by up to 133 ps at SS (they keep 130 ps of slack).
- ECO 2's identifier mapping rests on the derivative's netlist around the read
  data register (an AND-OR cell on bit 0's D pin, an inverter on bit 1's),
  which the planner checks; another derivative netlist needs a new mapping.
- ECO 2's clusters are chosen by distance, not by timing; the clusters of
  column 7 went to slots 0, 2, 5, 6 and 7 by the sum of distances.
- An open shadow gate of the derivative on the stream is counted from its
  bank's clock power, not simulated; an idle run with one gate open was
  simulated once by hand (60.13 mW) and is not a make target.
- The derivative's coefficient band holds only the channels between the
  abutting bank pairs (1,176 um2), so its planned density rests on the
  coefficient unit going to the history band, as the placer puts it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It first holds `make help` to the make targets (`help-check`, which also
runs on a spoiled copy), then runs the function checks of sign-off (lock,
design, bench, coverage, mutants), the testbench's `resets` run at nine
`core_clk` periods from 0.80 to 1.00 ns (`make bench-periods`), the
four-state reset check, the clock-gate testbench, synthesis, the reset input
check on the synthesized netlist and on its spoiled copy
(`check-resets-synth`, `check-resets-bad`), floorplan and placement with the
floorplan check and its spoiled copies (`layout-check-bad`), equivalence of
the placed netlist with the RTL, and the early sign-off of the placed design;
it then synthesizes and places grade 1200 and runs its early sign-off, and
writes the patched copies of ECO 1 and ECO 2. Four chains follow side by
side: each ECO 1 level (patched copy, design description, sign-off's lock,
design and bench checks, the clock-gate and bank gate benches, synthesis and
early sign-off), the compact derivative (its bench, synthesis, placement with
the floorplan check and its spoiled copies, early sign-off and placed
equivalence), and base revision B (its description, bench with `+eco2=1`,
synthesis, the reset input check, placement with the spare groups, the
floorplan check with the 10 um rule and its spoiled copies, and early
sign-off). ECO 2's own steps are not run. It ends with a pass/fail count.
On a clean clone of commit 6422fd4 with an empty HOME, run beside one
level's power simulations, all 56 steps passed in 14 minutes 50 seconds, of
which the ECO 1, compact and revision B chains took 291 s side by side.
`make signoff` rebuilds both grades from the netlist to GDS and the views,
then ECO 1 on each, then the compact derivative and its base revision B, and
runs the whole sign-off and the own checks of these six levels.
`SIGNOFF_CHECKS_ONLY=1 bash scripts/signoff.sh GRADE [eco1]` checks a level as
built, and `SIGNOFF_ONLY` names some of its checks. `make help` lists every
target.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools that the tools' README in `tools/` lists
with the step each one runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two macros and the clock-gate cell |
| `tb/` | reference model, testbench, four-state reset check, clock-gate and power testbenches |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) and the period of each grade |
| `flow/` | layout settings and scripts by stage, and the offset tables |
| `scripts/` | the project's own checks and small utilities |
| `tools/` | everything that names the tools: make includes, synthesis script, hooks |
| `signoff/` | sign-off configuration of each level, their shared part and the locked limits |
| `designs/` | the design descriptions of grade 1200, the compact derivative and the ECO levels, written from `design.json` by `make grade-design` and `make ECO=... eco-design-update` |
| `eco/` | ECO 1 and ECO 2: the RTL patches, ECO 2's cones and spare mapping, the make include and the power bounds |
| `views/` | the abstract, timing views and constraints that the top reads; grade 1200's and the ECO levels' in subfolders |
| `tests/` | the faults that sign-off plants to see the own checks fail |
| `doc/` | specification, interface, floorplan, integration notes, design review, release notes |
| `runs/` | run table and records |
