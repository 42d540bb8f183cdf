# Cardigan-SEQ build, checks and hand-off

.DEFAULT_GOAL := help

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/equiv_placed.mk

SIGNOFF_CONFIG = signoff/cardigan_seq.toml
SIGNOFF_JOBS ?= 8

.PHONY: help bench ci ci-function ci-layout signoff-early mutants

help:
	@echo "make bench        testbench runs on the RTL"
	@echo "make synth        full-size synthesis"
	@echo "make layout-place floorplan, power grid, scan and placement"
	@echo "make ci           what CI runs on every landing"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"

bench:
	bash scripts/run_bench.sh

# function: lock, design description and testbench, then mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_function

# early sign-off of the placed design's constraints and taps
signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(layout_results)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

# every CI step with a closing count
ci:
	bash scripts/ci.sh
