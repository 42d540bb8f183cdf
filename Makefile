# Cardigan-SEQ build, checks and hand-off

.DEFAULT_GOAL := help

include flow/grade.mk
include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/equiv_placed.mk
include tools/views.mk
include tools/power.mk

SIGNOFF_CONFIG = $(GRADE_SIGNOFF)
SIGNOFF_JOBS ?= 8

.PHONY: help bench ci ci-function ci-layout signoff-early mutants

help:
	@echo "make bench        testbench runs on the RTL"
	@echo "make synth        full-size synthesis"
	@echo "make layout-place floorplan, power grid, scan and placement"
	@echo "make ci           what CI runs on every landing"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"

bench:
	BENCH_DESIGN=$(GRADE_DESIGN) BENCH_OUT=$(GRADE_BUILD)/bench bash scripts/run_bench.sh

# function: lock, design description and testbench, then mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_function_$(GRADE)

# early sign-off of the placed design's constraints and taps
signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(layout_results)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early_$(GRADE)

# every CI step with a closing count
ci:
	bash scripts/ci.sh

# own checks on the final layout
CHECK_DEF = $(LAYOUT_DIR)/final/cardigan_seq.def
CHECK_RUN = $(shell cat $(LAYOUT_DIR)/final/run.txt 2>/dev/null)
export CHECK_OUT = $(GRADE_BUILD)/checks

.PHONY: check-clock-tree check-offsets check-cells check-scan worst-paths checks signoff

check-clock-tree:
	rm -f $(CHECK_OUT)/clock_tree.json
	CHECK_DEF=$(CHECK_DEF) timeout 1500 openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl

# reads the parasitics that check-clock-tree extracted, and the reference run laid out with flow/offsets_zero.csv
OFFSETS_REFERENCE_RUN = offsets_zero
check_run_dirs = $(LAYOUT_DIR)/results/asap7/cardigan_seq/$(1) $(LAYOUT_DIR)/logs/asap7/cardigan_seq/$(1)
check-offsets:
	rm -f $(CHECK_OUT)/offset_table.json
	CHECK_DEF=$(CHECK_DEF) CHECK_PARASITICS=$(CHECK_OUT)/clock_tree.spef \
	  CHECK_RUN_DIRS='$(call check_run_dirs,$(CHECK_RUN))' \
	  CHECK_REFERENCE_DIRS='$(call check_run_dirs,$(OFFSETS_REFERENCE_RUN))' \
	  CHECK_DOC=doc/offset_table$(GRADE_SUFFIX).rst \
	  timeout 1500 openroad -exit -no_init -threads 4 scripts/offset_table.tcl

check-cells:
	rm -f $(CHECK_OUT)/cells.json
	CHECK_DEF=$(CHECK_DEF) CHECK_REPAIR_LOGS='$(LAYOUT_DIR)/logs/asap7/cardigan_seq/$(CHECK_RUN)/*.log' \
	  timeout 900 openroad -exit -no_init -threads 4 scripts/check_cells.tcl

check-scan:
	python3 tools/scan_shift.py --def $(CHECK_DEF) --capture --out $(CHECK_OUT)

# worst setup and hold paths by class, from the last whole sign-off run
worst-paths:
	python3 scripts/worst_paths.py --timing build/signoff/$(GRADE)/timing \
	  --run "layout run $(CHECK_RUN) (commit $(shell git rev-parse --short HEAD))" --out runs/worst_paths$(GRADE_SUFFIX).rst

# The design description of a speed grade other than the released one is written from
# design.json and constraints/grades.txt; grade-design-update commits it.
.PHONY: grade-design grade-design-update
grade-design:
	$(if $(filter cardigan_seq,$(GRADE)),$(error the released grade is described by design.json itself))
	mkdir -p $(GRADE_BUILD)
	python3 scripts/grade_design.py --grade $(GRADE) --out $(GRADE_BUILD)/design.json

grade-design-update: grade-design
	mkdir -p $(dir $(GRADE_DESIGN))
	cp $(GRADE_BUILD)/design.json $(GRADE_DESIGN)

# every stage from the netlist to GDS, the sign-off command and the own checks, for
# both speed grades
signoff:
	bash scripts/signoff.sh cardigan_seq; released=$$?; \
	  bash scripts/signoff.sh cardigan_seq_1200; grade=$$?; \
	  [ $$released -eq 0 ] && [ $$grade -eq 0 ]
