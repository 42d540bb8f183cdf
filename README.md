# Cardigan-SEQ

Cardigan-SEQ is the settling and input-history equalizer of one interleaved
RF-sampling ADC. It takes 8 samples of 12 bits in every cycle of `core_clk`
(1.0625 GHz), removes the charge that each of the 16 track-and-hold phases
keeps from its last conversion and the leak of each sample into the next one,
and delivers 8 corrected samples of 14 bits per cycle, never stalling. Software
adapts the coefficients through a 32-bit register port on `reg_clk`. The block
is one flat level in ASAP7 with 24 SRAM macros.

![Routed layout](doc/pictures/routed_small.png)

## Release 1.0

Release 1.0 is commit 8ec8261. A clean checkout of it rebuilt every stage
with `make signoff`, and the release run `signoff run
signoff/cardigan_seq.toml --release` on that build ended in **SIGNOFF PASS**
(31 checks, all 12 faults caught, the record within its bounds, nothing
pending; `runs/release_r1.rst`). What it holds,
and how to rebuild it, is in the document "Cardigan-SEQ release 1.0"; how the
top level uses it is in "Cardigan-SEQ integration" (both in `doc/`).

## Targets and results

The figures come from the release run on commit 8ec8261 and the own checks
of its rebuild (layout run `signoff`), which repeated those of the whole
sign-off of commit 2606e8a (`runs/signoff_r2.rst`) exactly. The macros have
typical-only views, so every timing, power and drop figure that involves them
is an estimate.

| Target | Specification | Measured |
|---|---|---|
| Throughput | 8 samples per cycle | 8 (bench `workload`) |
| Cells | about 50,000 | 46,170 after synthesis, 52,266 placed with taps, buffers and tree |
| Outline | die at most 20,913.6 um2, 1.5:1 | 176.04 x 118.80 um (20,913.55 um2), 58.9% of the core used |
| Setup at SS, three modes | no negative slack | +19.3 ps (`func`), +835.9 ps (`shift`, `capture`) |
| Hold at SS/TT/FF, three modes | no negative slack | +12.6 ps at FF (`func`), +12.8 ps at FF (`shift`, `capture`) |
| `core_clk` insertion delay | at most 350 ps at every sink, offsets included | 263.9 ps, over 10,598 sinks including 32 macro clock pins |
| Skew among unscheduled sinks | at most 80 ps | 34.7 ps |
| Scheduled offsets | within +-120 ps | 16 coefficient-bank clocks, planned -50 ps, built -42 to -44 ps |
| Hold buffers | under 10% of cell area | 3.18% (3,257 buffers) |
| SLVT share | at most 32% of cells | 0.87% |
| Static IR drop | at most 2% per rail | 1.75% (VDD, 12.3 mV) |
| Routing | M1 to M7, no violation | 0 router violations, 0 DRC beyond the stock markers, LVS clean |
| Coverage | 90% lines and branches | 99.6% and 99.0% |
| Mutants | 85% all, 70% control | 29 of 30 (97%) and 19 of 20 (95%) |
| Power at the workload | reported | 122.8 mW, of which 98.7 mW in the banks (59.5 mW of Liberty power and the specification's 39.2 mW) |

The offset table in `doc/offset_table.rst`, written by the offset check, gives
each scheduled sink with the bank inputs that it serves, their hold at FF and
setup at SS with the offset, without it and as built, and the hold buffers
that it saves against a layout with every offset at 0. The figures that
sign-off compares on every run stand in `runs/signoff.csv`, and
`runs/worst_paths.rst` lists the five worst setup and hold paths of each mode
by class.

Setup at SS is now limited by the carry of the history inversion as it fans
out into the correction products (+19.3 ps), then by the coefficient unit's
product sequencer (+22.0 ps) and the history inversion's look-ahead sum
(+22.7 ps). Hold at FF is limited by the register port's inputs (+12.6 ps) and
by scan paths between neighbouring flip-flops (+12.8 ps), which repair pads
alike in all three modes. The test modes keep over 800 ps of setup.

## Status

RTL freeze: the RTL was frozen at commit c10e0c2 (the last change to `rtl/`),
and with it the outline above, which the limits now hold as a goal.

Closed: specification and interface specification, the design review (R1 to
R27), the reference model, the full-size RTL and its testbenches, constraints
for the functional, shift and capture modes, synthesis at `COEF_WIDTH` = 14,
floorplan, power grid, scan (16 chains, shift and capture simulated), clock
tree with scheduled offsets, routing, GDS, the whole sign-off in three modes at
SS, TT and FF, the project's own checks and their faults in sign-off, the
hand-off views for the top, the integration notes, CI and release 1.0.

Open: nothing is pending in sign-off. Known weaknesses, none of which is a
target of the specification:

- The latest unscheduled `core_clk` sink arrives at 264 ps, over the plan's
  230 ps budget, so a future late offset can be at most 86 ps rather than
  120 ps. No late offset is used today.
- Two mutants survive the sign-off bench. The clock-gate testbench
  (`make check-gates`) catches one and holds the other equivalent under its
  shadow-set assertion (`runs/function_r2.rst`).
- The capture cycle is simulated for one random pattern; there are no ATPG
  patterns and no fault coverage figure.
- The accumulator banks sit behind their lanes' clock gates and get no
  scheduled offset; hold repair pads their inputs instead.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage,
mutants), the four-state reset check, the clock-gate testbench, synthesis,
floorplan and placement with the floorplan check, equivalence of the placed
netlist with the RTL, and the early sign-off of the placed design, and ends
with a pass/fail count (about 7 minutes). `make signoff` rebuilds every stage
from the netlist to GDS and the views, runs the whole sign-off and the own
checks (about 40 minutes). Other targets: `make bench`, `make synth`,
`make layout-place`, `make views`, `make power-modes`, `make help`.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools that the tools' README in `tools/` lists
with the step each one runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two macros and the clock-gate cell |
| `tb/` | reference model, testbench, four-state reset check, clock-gate and power testbenches |
| `constraints/` | one SDC per mode: `func`, `shift` and `capture` |
| `flow/` | layout settings and scripts by stage, and the offset tables |
| `scripts/` | the project's own checks and small utilities |
| `tools/` | everything that names the tools: make includes, synthesis script, hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | the abstract, timing views and constraints that the top reads |
| `tests/` | the faults that sign-off plants to see the own checks fail |
| `doc/` | specification, interface, floorplan, integration notes, design review, release notes |
| `runs/` | run table and records |
