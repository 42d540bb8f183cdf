# Cardigan-SEQ

Cardigan-SEQ is the settling and input-history equalizer of one interleaved
RF-sampling ADC. It takes 8 samples of 12 bits in every cycle of `core_clk`
(1.0625 GHz), removes the charge that each of the 16 track-and-hold phases
keeps from its last conversion and the leak of each sample into the next one,
and delivers 8 corrected samples of 14 bits per cycle, never stalling. Software
adapts the coefficients through a 32-bit register port on `reg_clk`. The block
is one flat level in ASAP7 with 24 SRAM macros.

![Placed layout](doc/pictures/placed_cells.png)

## Targets and results

Figures come from the run named in the last column; the RTL and scripts are
those of the commit given there.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8 | bench `workload`, d753234 |
| Cells | about 50,000 | 46,425 after synthesis | `runs/synthesis.rst`, c9e150b |
| Outline | 1.5:1, 56% utilization | 171.72 x 114.48 um core, 55.7% at the floorplan | layout r9, a1ff934 |
| Setup at SS, placed | within 5% of the period (-47 ps) | +57.7 ps, TNS 0 | layout r9, a1ff934 |
| Coverage | 90% lines and branches | 99.6% and 99.0% | `runs/function_r1.rst` |
| Mutants | 85% and 70% | 93% and 95% | `runs/function_r1.rst` |
| Static IR drop | 2% per rail | 1.22% VDD, 1.16% VSS (placed estimate) | layout r8, 2bec031 |
| Insertion delay, skew, offsets | 350 ps, 80 ps, +-120 ps | not measured yet | |
| Hold buffers | under 10% of cell area | not measured yet | |
| SLVT share | at most 32% of cells | 0 after placement | `runs/checks_r10.rst` |

## Status

Closed: the specification, the reference model, the full-size RTL and its
self-checking testbench (ten runs, all passing), constraints for both modes,
synthesis at `COEF_WIDTH` = 14, the floorplan, power grid, scan insertion and
placement, and CI through placement.

Open: clock tree, routing, GDS and the first whole sign-off run; the
hand-off views. The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage,
mutants), a four-state reset check, synthesis, floorplan and placement with the
floorplan check, equivalence of the placed netlist with the RTL, and the early
sign-off of the placed design. Other targets: `make bench`, `make synth`,
`make layout-place`, and `make help`.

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
| `flow/` | layout settings and scripts by stage |
| `scripts/` | the project's own checks and helpers |
| `tools/` | everything that names the tools: make includes, synthesis script, hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | run table and records |
