# Cardigan-SEQ

Cardigan-SEQ is the settling and input-history equalizer of one interleaved
RF-sampling ADC. It takes 8 samples of 12 bits in every cycle of `core_clk`
(1.0625 GHz), removes the charge that each of the 16 track-and-hold phases
keeps from its last conversion and the leak of each sample into the next one,
and delivers 8 corrected samples of 14 bits per cycle, never stalling. Software
adapts the coefficients through a 32-bit register port on `reg_clk`. The block
is one flat level in ASAP7 with 24 SRAM macros.

![Routed layout](doc/pictures/routed_small.png)

## Targets and results

All figures below come from one `make signoff` run on a clean checkout of
commit 67f610d (layout run `signoff`), which ended in **SIGNOFF PASS** with
every own check passing. The macros have typical-only views, so every timing,
power and drop figure that involves them is an estimate.

| Target | Specification | Measured |
|---|---|---|
| Throughput | 8 samples per cycle | 8 (bench `workload`) |
| Cells | about 50,000 | 46,170 after synthesis, 52,262 placed with taps, buffers and tree |
| Outline | 1.5:1, 56% at the floorplan | die 176.04 x 118.80 um, core 171.72 x 114.48 um; 55.7% at the floorplan, 58.8% routed |
| Setup, SS, both modes | no negative slack | +34.2 ps (`func`), +832 ps (`shift`) |
| Hold, SS/TT/FF, both modes | no negative slack | +13.0 ps at FF (`func`), +13.4 ps at FF (`shift`) |
| `core_clk` insertion delay | at most 350 ps at every sink, offsets included | 264 ps, over 10,598 sinks including 32 macro clock pins |
| Skew among unscheduled sinks | at most 80 ps | 35 ps |
| Scheduled offsets | within +-120 ps | 16 coefficient-bank clocks, planned -50 ps, built -41 to -44 ps |
| Hold buffers | under 10% of cell area | 3.17% (3,253 buffers) |
| SLVT share | at most 32% of cells | 0.97% |
| Static IR drop | at most 2% per rail | 1.75% (VDD, 12.3 mV) |
| Routing | M1 to M7, no violation | 0 router violations, 0 DRC beyond the stock markers, LVS clean |
| Coverage | 90% lines and branches | 99.6% and 99.0% |
| Mutants | 85% all, 70% control | 93% and 95% |
| Power at the workload | reported | 122.8 mW (98.7 mW in the banks) |

The offset table with each path's slack with and without its offset is
`doc/offset_table.rst`. The figures that sign-off compares on every run stand
in `runs/signoff.csv`; `runs/` keeps the run table and the records.

## Status

RTL freeze: the RTL was frozen at commit c10e0c2 (the last change to `rtl/`),
and with it the outline above. From here on an RTL change needs a reason from
a report, a review or a failing test.

Closed: specification and interface specification, the design review, the
reference model, the full-size RTL and its self-checking testbench (ten runs),
constraints for both modes, synthesis at `COEF_WIDTH` = 14, floorplan, power
grid, scan (16 chains), clock tree with scheduled offsets, routing, GDS, the
whole sign-off in both modes at SS, TT and FF, the project's own checks, the
hand-off views (`make views`) and CI.

Open: nothing is pending in sign-off. Known weaknesses, none of which is a
target of the specification:

- The latest unscheduled `core_clk` sink arrives at 264 ps, over the plan's
  230 ps budget, so a future late offset can be at most 86 ps rather than
  120 ps. No late offset is used today.
- Three mutants survive (recorded in `runs/function_r1.rst` with the reason
  each one cannot be seen at the ports).
- The scan shift simulation checks shifting only; capture is not simulated.
- The accumulator banks sit behind their lanes' clock gates and get no
  scheduled offset; hold repair pads their inputs instead.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage,
mutants), a four-state reset check, synthesis, floorplan and placement with the
floorplan check, equivalence of the placed netlist with the RTL, and the early
sign-off of the placed design, and ends with a pass/fail count (about 8
minutes). `make signoff` rebuilds every stage from the netlist to GDS, runs the
whole sign-off and the own checks (about 25 minutes). Other targets:
`make bench`, `make synth`, `make layout-place`, `make views`, `make help`.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in `tools/README.rst`, which also
says which tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two macros and the clock-gate cell |
| `tb/` | reference model, testbench, four-state reset check |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | layout settings and scripts by stage, and the offset table |
| `scripts/` | the project's own checks and helpers |
| `tools/` | everything that names the tools: make includes, synthesis script, hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table and records |
