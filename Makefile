# Cardigan-SEQ build, checks and hand-off

.DEFAULT_GOAL := help

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/equiv_placed.mk
include tools/views.mk
include tools/power.mk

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

# own checks on the final layout
CHECK_DEF = $(LAYOUT_DIR)/final/cardigan_seq.def
CHECK_RUN = $(shell cat $(LAYOUT_DIR)/final/run.txt 2>/dev/null)

.PHONY: check-clock-tree check-offsets check-cells check-scan worst-paths checks signoff

check-clock-tree:
	rm -f build/checks/clock_tree.json
	CHECK_DEF=$(CHECK_DEF) timeout 1500 openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl

# reads the parasitics that check-clock-tree extracted, and the reference run laid out with flow/offsets_zero.csv
OFFSETS_REFERENCE_RUN = offsets_zero
check_run_dirs = $(LAYOUT_DIR)/results/asap7/cardigan_seq/$(1) $(LAYOUT_DIR)/logs/asap7/cardigan_seq/$(1)
check-offsets:
	rm -f build/checks/offset_table.json
	CHECK_DEF=$(CHECK_DEF) CHECK_PARASITICS=build/checks/clock_tree.spef \
	  CHECK_RUN_DIRS='$(call check_run_dirs,$(CHECK_RUN))' \
	  CHECK_REFERENCE_DIRS='$(call check_run_dirs,$(OFFSETS_REFERENCE_RUN))' \
	  timeout 1500 openroad -exit -no_init -threads 4 scripts/offset_table.tcl

check-cells:
	rm -f build/checks/cells.json
	CHECK_DEF=$(CHECK_DEF) CHECK_REPAIR_LOGS='$(LAYOUT_DIR)/logs/asap7/cardigan_seq/$(CHECK_RUN)/*.log' \
	  timeout 900 openroad -exit -no_init -threads 4 scripts/check_cells.tcl

check-scan:
	python3 tools/scan_shift.py --def $(CHECK_DEF) --capture

# worst setup and hold paths by class, from the last whole sign-off run
worst-paths:
	python3 scripts/worst_paths.py --timing build/signoff/cardigan_seq/timing \
	  --run "layout run $(CHECK_RUN) (commit $(shell git rev-parse --short HEAD))" --out runs/worst_paths.rst

# every stage from the netlist to GDS, the sign-off command and the own checks
signoff:
	bash scripts/signoff.sh
