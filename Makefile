# Cardigan-SEQ build, checks and hand-off

.DEFAULT_GOAL := help

# The installed kit platform and sign-off command, set here once and passed to every step
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))/..)

include flow/grade.mk
include eco/eco.mk
include tools/synth.mk
include tools/layout.mk
include tools/eco2.mk
include tools/sim.mk
include tools/equiv_placed.mk
include tools/views.mk
include tools/power.mk
include eco/power.mk

SIGNOFF_CONFIG = $(GRADE_SIGNOFF)
SIGNOFF_JOBS ?= 8

.PHONY: help help-check help-check-bad bench bench-periods ci ci-function ci-eco ci-layout signoff-early signoff-early-synth mutants

# GRADE=cardigan_seq_1200 takes any target to speed grade 1200, in build/g1200/,
# GRADE=cardigan_seq_compact to the compact derivative, in build/compact/, and
# GRADE=cardigan_seq_compact_b to its base revision B, in build/compact_b/
help:
	@echo "Every target builds the released grade, or speed grade 1200 with GRADE=cardigan_seq_1200,"
	@echo "or the compact derivative with GRADE=cardigan_seq_compact (ECO 1's patched copy in a smaller outline)."
	@echo "or its base revision B with GRADE=cardigan_seq_compact_b (ECO 2's patched copy in the same outline)."
	@echo "ECO=eco1 takes a target to the ECO 1 level of a grade, and GRADE=cardigan_seq_compact ECO=eco2"
	@echo "to ECO 2 on the derivative."
	@echo ""
	@echo "Function"
	@echo "  make bench                  testbench runs on the RTL at the grade's period"
	@echo "  make bench-periods          the resets run on the RTL at nine core_clk periods"
	@echo "  make xcheck, xcheck-bad     four-state reset check of the RTL, and the check on a spoiled copy"
	@echo "  make check-gates, check-gates-bad  clock gates against their units' activity, and the check on faults"
	@echo "  make ci-function            sign-off's lock, design, bench, coverage and mutants"
	@echo "Synthesis"
	@echo "  make synth                  full-size synthesis against the grade's period"
	@echo "  make synth-units            cells and area by unit"
	@echo "  make synth-widths           trial coefficient widths"
	@echo "  make equiv                  synthesized netlist against the RTL"
	@echo "  make grade-design           design description of speed grade 1200, the compact derivative or revision B"
	@echo "  make grade-design-update    the same, copied into designs/ to be committed"
	@echo "Layout"
	@echo "  make layout-import, layout-floorplan, layout-place, layout-cts  the stages, each from the one before,"
	@echo "  make layout-grt, layout-route, layout-final, layout-eco  to the routed layout and its slew ECO"
	@echo "  make layout-signoff         copies the final layout to where sign-off reads it"
	@echo "  make layout-check           floorplan, pins, layers and chains of the placed design"
	@echo "  make layout-check-bad       the floorplan check on spoiled placed designs"
	@echo "  make layout-timing          placed timing at SS and FF"
	@echo "  make layout-ir              static drop of the placed design"
	@echo "  make layout-picture         floorplan, placement and congestion pictures"
	@echo "  make layout-picture-routed  picture of the final layout"
	@echo "  make layout-picture-units   placed cells coloured by unit"
	@echo "  make layout-picture-small, layout-picture-bank  routed block, and one bank with its gate"
	@echo "  make layout-clean-floorplan, layout-clean-place, layout-clean-cts  drops that stage and what follows"
	@echo "  make layout-clean-route, layout-clean-final  the same for the later stages"
	@echo "  make equiv-placed           placed netlist against the RTL"
	@echo "  make signoff-early          sign-off's early checks on the placed design"
	@echo "  make signoff-early-synth    the same on the synthesized netlist, for a level that CI does not place"
	@echo "Own checks on the final layout"
	@echo "  make check-clock-tree       insertion delay and skew at every sink"
	@echo "  make check-offsets          offset table of the scheduled sinks"
	@echo "  make check-cells            hold buffers, SLVT share and utilization"
	@echo "  make check-scan             scan shift and capture simulation of every chain"
	@echo "  make check-resets           each reset input reaches only its synchronizer and the masked outputs"
	@echo "  make check-resets-synth, check-resets-bad  the same on the synthesized netlist, and on a copy"
	@echo "                              whose domain resets are cleared by the inputs"
	@echo "  make worst-paths            worst paths by class from the last sign-off run"
	@echo "  make drop-map, drop-map-bad  binned static drop of the last sign-off run, and the map on spoiled copies"
	@echo "Hand-off"
	@echo "  make views                  abstract, timing models and top constraints, then their check"
	@echo "  make views-files, views-check  the views alone, and the check alone on the views as they stand"
	@echo "  make views-check-bad        the views check on spoiled copies"
	@echo "  make views-update           copies the checked views into views/"
	@echo "  make views-path             one output's worst paths, stage by stage, as the views and flat timing"
	@echo "                              read them (VIEWS_PATH_PORT=out_data[56], VIEWS_PATH_SCENE=func_SS)"
	@echo "  make power-modes, power-modes-bad  power per mode from simulated activity, and the table on spoiled reports"
	@echo "ECO 1 (rtl/ stays frozen)"
	@echo "  make eco-rtl                the patched copy of rtl/ in build/eco1/rtl"
	@echo "  make ECO=eco1 eco-design    the level's design description against the committed one"
	@echo "  make ECO=eco1 eco-design-update  the same, copied into designs/ to be committed"
	@echo "  make ECO=eco1 layout-gates  the bank clock gates on the grade's routed database, then the final stage"
	@echo "  make ECO=eco1 check-bank-gates, check-bank-gates-bad  each bank clocked exactly with its ce_in, and the check on faults"
	@echo "  make ECO=eco1 check-bank-gates-id-bad  the bench on the level's copy with the bench setting turned over, failing on ID"
	@echo "  make ECO=eco1 check-power, check-power-bad  power per mode against the level's bounds, and the check on spoiled tables"
	@echo "  make eco-prove, eco-prove-bad  patched against frozen RTL with the bank model, and on a crossed gate"
	@echo "  make ECO=eco1 ci-eco        the level's lock, design and testbench"
	@echo "Compact derivative and revision B (GRADE=cardigan_seq_compact or cardigan_seq_compact_b, where"
	@echo "check-bank-gates, check-power and ci-eco need no ECO)"
	@echo "  make power-bounds           power bounds from the gates-open reference run, into eco/power_targets.txt"
	@echo "  make abstract-check, abstract-check-bad  revision B's abstract against the derivative's, and on a moved pin"
	@echo "  make drop-reference, drop-reference-bad  power and drop with every bank gate held open, and the table on spoiled copies"
	@echo "ECO 2 on the derivative (layout-spares, eco2-timing and the level's checks take"
	@echo "GRADE=cardigan_seq_compact ECO=eco2); eco2-rtl alone is still built, for revision B,"
	@echo "and the others run at commit 1e1689e, on the derivative that ECO 2 was made for"
	@echo "  make eco2-rtl               ECO 1's patched copy with eco/output_clamp.patch on top, in build/eco2/rtl"
	@echo "  make eco2-prove, eco2-prove-bad  ECO 2's copy against the derivative's at the two changed modules,"
	@echo "                              and on a spoiled clamp, a spoiled ID and a limit too short to finish"
	@echo "  make eco2-cones             the clamp and ID cones synthesized onto the spare cells' kinds alone"
	@echo "  make eco2-map, eco2-map-update  spare mapping and reach table from the derivative's routed DEF,"
	@echo "                              and the mapping copied into eco/ to be committed"
	@echo "  make eco2-map-check         the committed mapping against a fresh one"
	@echo "  make eco2-timing            timing before routing, the derivative as it is and with the mapping"
	@echo "  make layout-spares          the metal-only stage on a copy of the derivative's routed database,"
	@echo "                              then the final stage"
	@echo "  make eco2-wires, eco2-wires-bad  rewired nets against those the mapping changed, and on a moved wire"
	@echo "  make eco2-equiv-placed      the mapping on the derivative's placed database, against the level's copy"
	@echo "  make layout-picture-spares  the level's routed layout with the used spares and changed nets by cone"
	@echo "Base revision B of the derivative (GRADE=cardigan_seq_compact_b)"
	@echo "  make layout-picture-groups  the level's routed layout with the spare clusters by group and the clamp cones"
	@echo "Whole runs"
	@echo "  make ci                     what CI runs on every landing, the six levels but ECO 2"
	@echo "  make help-check, help-check-bad  this list against the phony targets, and the check on a spoiled copy"
	@echo "  make signoff                both grades, then ECO 1 on each, then the compact derivative and"
	@echo "                              its revision B, to GDS, sign-off and the own checks"

# the help against the phony targets, then the check on a spoiled copy of this Makefile
# (one help line dropped, one target that does not exist listed), which must fail on both
help_check_bad = build/help_check_bad
help-check:
	python3 scripts/check_make_help.py

help-check-bad:
	rm -rf $(help_check_bad)
	mkdir -p $(help_check_bad)
	sed -e '/^\t@echo "  make layout-check-bad /d' \
	  -e 's/^\t@echo "  make layout-timing /\t@echo "  make layout-timing, layout-check-worse /' Makefile > $(help_check_bad)/Makefile
	test $$(diff Makefile $(help_check_bad)/Makefile | grep -c '^[<>]') -eq 3
	! python3 scripts/check_make_help.py --makefile $(help_check_bad)/Makefile > $(help_check_bad)/check.log 2>&1
	cat $(help_check_bad)/check.log
	grep -qx 'HELP CHECK ERROR layout-check-bad is a phony target that make help does not list' $(help_check_bad)/check.log
	grep -qx 'HELP CHECK ERROR make help lists layout-check-worse, which is no phony target with a rule' $(help_check_bad)/check.log
	grep -q '^HELP CHECK FAIL: ' $(help_check_bad)/check.log

# builds of the faults that sign-off plants in a copy of the project (tests/faults/NAME.py)
fault-%:
	python3 tests/faults/$*.py $(LEVEL_BUILD)

bench:
	BENCH_DESIGN=$(GRADE_DESIGN) BENCH_OUT=$(LEVEL_BUILD)/bench bash scripts/run_bench.sh

# The resets run on the RTL at periods around both grades' and beyond, each of which
# must pass, so that a wait whose length depends on the phase of core_clk at the call
# fails here whatever the grades' own periods happen to hit.
BENCH_PERIOD_LIST = 0.80 0.8333 0.833333 0.834 0.90 0.91 0.94 0.941176 1.00

bench-periods:
	BENCH_DESIGN=design.json BENCH_OUT=build/bench_periods BENCH_PERIODS="$(BENCH_PERIOD_LIST)" \
	  bash scripts/run_bench.sh '+test=resets'

# function: lock, design description and testbench, then mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_function_$(GRADE)

# lock, design description and testbench of a level on the patched copy of the RTL: an ECO
# level or the compact derivative
ci-eco:
	$(if $(LEVEL_PATCHED),,$(error ci-eco needs ECO=eco1 or GRADE=cardigan_seq_compact))
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_$(if $(ECO),$(ECO_LEVEL),$(GRADE))

# early sign-off of the placed design's constraints and taps
signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(layout_results)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early_$(GRADE)

# early sign-off of a level that CI does not place (the ECO levels), on its synthesized netlist
signoff-early-synth:
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/cardigan_seq.v -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_early_$(if $(ECO),$(ECO_LEVEL),$(GRADE))_synth

# every CI step with a closing count
ci:
	bash scripts/ci.sh

# own checks on the final layout
CHECK_DEF = $(LAYOUT_FINAL_DIR)/cardigan_seq.def
CHECK_RUN = $(shell cat $(LAYOUT_FINAL_DIR)/run.txt 2>/dev/null)
export CHECK_OUT = $(LEVEL_BUILD)/checks

.PHONY: check-clock-tree check-offsets check-cells check-scan check-resets check-resets-synth check-resets-bad worst-paths checks signoff

check-clock-tree:
	rm -f $(CHECK_OUT)/clock_tree.json
	CHECK_DEF=$(CHECK_DEF) timeout 1500 openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl

# reads the parasitics that check-clock-tree extracted, and the reference run laid out with flow/offsets_zero.csv
OFFSETS_REFERENCE_RUN = offsets_zero
# the compact derivative's layout plans its offsets from a table of its own
ifeq ($(GRADE_COMPACT),1)
export CHECK_OFFSETS = flow/offsets_compact$(if $(GRADE_COMPACT_B),_b).csv
endif
check_run_dirs = $(LAYOUT_DIR)/results/asap7/cardigan_seq/$(1) $(LAYOUT_DIR)/logs/asap7/cardigan_seq/$(1)
# An ECO level's netlist and repair logs are those of the grade's run that it starts from.
CHECK_NETLIST_RUN = $(if $(ECO),$(ECO_BASE_RUN),$(CHECK_RUN))
check-offsets:
	rm -f $(CHECK_OUT)/offset_table.json
	CHECK_DEF=$(CHECK_DEF) CHECK_PARASITICS=$(CHECK_OUT)/clock_tree.spef \
	  CHECK_RUN_DIRS='$(call check_run_dirs,$(CHECK_NETLIST_RUN))' \
	  CHECK_REFERENCE_DIRS='$(call check_run_dirs,$(OFFSETS_REFERENCE_RUN))' \
	  CHECK_DOC=doc/offset_table$(GRADE_SUFFIX).rst \
	  timeout 1500 openroad -exit -no_init -threads 4 scripts/offset_table.tcl

check-cells:
	rm -f $(CHECK_OUT)/cells.json
	CHECK_DEF=$(CHECK_DEF) CHECK_REPAIR_LOGS='$(LAYOUT_DIR)/logs/asap7/cardigan_seq/$(CHECK_NETLIST_RUN)/*.log' \
	  $(if $(filter eco2,$(ECO)),CHECK_SPARE_MAP=$(ECO2_MAP)) \
	  timeout 900 openroad -exit -no_init -threads 4 scripts/check_cells.tcl

check-scan:
	python3 tools/scan_shift.py --def $(CHECK_DEF) --capture --out $(CHECK_OUT)

# Each reset input reaches only its own synchronizer and the register port's masked outputs
# (scripts/check_resets.tcl), on the level's final netlist or the one that RESET_NETLIST names.
RESET_NETLIST = $(LAYOUT_FINAL_DIR)/cardigan_seq.v
check-resets:
	rm -f $(CHECK_OUT)/resets.json
	CHECK_NETLIST=$(RESET_NETLIST) timeout 600 sta -no_init -exit scripts/check_resets.tcl

# the check on a copy of the synthesized netlist whose domain reset stages are cleared by the
# reset inputs, as in a synchronizer with asynchronous assertion: it must fail on the
# register port's holding registers, which take the domain's reset
check-resets-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory check-resets RESET_NETLIST=$(SYNTH_NETLIST) CHECK_OUT=$(SYNTH_DIR)/checks

resets_bad = $(LEVEL_BUILD)/checks_bad/resets
check-resets-bad: $(SYNTH_NETLIST)
	rm -rf $(resets_bad)
	mkdir -p $(resets_bad)
	python3 scripts/reset_async_copy.py $(SYNTH_NETLIST) $(resets_bad)/cardigan_seq.v
	! CHECK_OUT=$(resets_bad) CHECK_NETLIST=$(resets_bad)/cardigan_seq.v \
	  timeout 600 sta -no_init -exit scripts/check_resets.tcl > $(resets_bad)/check.log 2>&1
	grep -q '^u_reg_port.hold_addr' $(resets_bad)/resets.reg_rst_n.txt
	grep -q '^u_reg_port.ack_rdata' $(resets_bad)/resets.core_rst_n.txt
	grep -q '^CHECK resets FAIL: core_rst_n reaches' $(resets_bad)/check.log
	grep '^CHECK resets FAIL' $(resets_bad)/check.log

# worst setup and hold paths by class, from the last whole sign-off run
worst-paths:
	python3 scripts/worst_paths.py --timing build/signoff/$(if $(ECO),$(ECO_LEVEL),$(GRADE))/timing \
	  --run "layout run $(CHECK_RUN) (commit $(shell git rev-parse --short HEAD))" --out runs/worst_paths$(GRADE_SUFFIX).rst

# binned static drop of the level's last whole sign-off run (or DROP_MAP_RUN), as a table and
# a picture of VDD
DROP_MAP_RUN ?= build/signoff/$(if $(ECO),$(ECO_LEVEL),$(GRADE))
drop_map_bad = $(CHECK_OUT)/drop_map_bad
.PHONY: drop-map drop-map-bad
drop-map:
	mkdir -p $(CHECK_OUT)
	python3 scripts/drop_map.py --run $(DROP_MAP_RUN) --def $(CHECK_DEF) --out-table $(CHECK_OUT)/drop_map.txt \
	  --out-picture $(CHECK_OUT)/drop_map_vdd.png

# The map on bad copies of the run, each of which must fail: a VDD voltage that is no
# number, and no VSS voltages.
drop-map-bad:
	rm -rf $(drop_map_bad)
	for case in unparsed missing; do \
	  mkdir -p $(drop_map_bad)/$$case/ir && \
	  ln -s $(abspath $(DROP_MAP_RUN))/report.json $(drop_map_bad)/$$case/report.json && \
	  ln -s $(abspath $(DROP_MAP_RUN))/ir/VDD.tcl $(drop_map_bad)/$$case/ir/VDD.tcl && \
	  cp $(DROP_MAP_RUN)/ir/VDD.voltage.csv $(DROP_MAP_RUN)/ir/VSS.voltage.csv $(drop_map_bad)/$$case/ir/ || exit 1; \
	done
	sed -i '1000s/,[^,]*$$/,x/' $(drop_map_bad)/unparsed/ir/VDD.voltage.csv
	rm $(drop_map_bad)/missing/ir/VSS.voltage.csv
	for case in unparsed missing; do \
	  ! python3 scripts/drop_map.py --run $(drop_map_bad)/$$case --def $(CHECK_DEF) \
	    --out-table $(drop_map_bad)/$$case/map.txt > $(drop_map_bad)/$$case/map.log 2>&1 || exit 1; \
	  cat $(drop_map_bad)/$$case/map.log; test ! -e $(drop_map_bad)/$$case/map.txt || exit 1; \
	done
	grep -q 'cannot read .*,x$$' $(drop_map_bad)/unparsed/map.log
	grep -q 'cannot read the VSS voltages' $(drop_map_bad)/missing/map.log

# Revision B's abstract against the derivative's committed one: outline, pins and blockages
# alike, the header line naming the run aside. abstract-check-bad moves one pin by 0.1 um
# in a copy, which must fail.
ABSTRACT_REFERENCE = views/cardigan_seq_compact/cardigan_seq.lef
abstract_check_dir = $(LEVEL_BUILD)/checks/abstract
abstract_compare = tail -n +2 $(ABSTRACT_REFERENCE) > $(abstract_check_dir)/reference.lef && \
  tail -n +2 $(1) > $(abstract_check_dir)/level.lef && \
  diff $(abstract_check_dir)/reference.lef $(abstract_check_dir)/level.lef > $(abstract_check_dir)/diff.txt
.PHONY: abstract-check abstract-check-bad
abstract-check:
	$(if $(GRADE_COMPACT_B),,$(error abstract-check compares revision B's abstract with the derivative's))
	mkdir -p $(abstract_check_dir)
	$(call abstract_compare,$(VIEWS_DIR)/cardigan_seq.lef) || (head -20 $(abstract_check_dir)/diff.txt; false)
	echo "abstract-check: $(VIEWS_DIR)/cardigan_seq.lef equals $(ABSTRACT_REFERENCE) but for its header line"

abstract-check-bad:
	$(if $(GRADE_COMPACT_B),,$(error abstract-check-bad compares revision B's abstract with the derivative's))
	mkdir -p $(abstract_check_dir)
	sed '0,/RECT  0 53.808 0.084 53.832 ;/s//RECT  0 53.908 0.084 53.932 ;/' $(VIEWS_DIR)/cardigan_seq.lef \
	  > $(abstract_check_dir)/moved.lef
	! cmp -s $(abstract_check_dir)/moved.lef $(VIEWS_DIR)/cardigan_seq.lef
	! ( $(call abstract_compare,$(abstract_check_dir)/moved.lef) )
	cat $(abstract_check_dir)/diff.txt
	grep -q '^> *RECT  0 53.908 0.084 53.932 ;' $(abstract_check_dir)/diff.txt

# The design description of a speed grade other than the released one is written from
# design.json and constraints/grades.txt; grade-design-update commits it.
.PHONY: grade-design grade-design-update
grade-design:
	$(if $(filter cardigan_seq,$(GRADE)),$(error the released grade is described by design.json itself))
	mkdir -p $(GRADE_BUILD)
	python3 scripts/grade_design.py --grade $(GRADE) $(if $(GRADE_COMPACT),--rtl-dir $(LEVEL_DESIGN_RTL)) \
	  $(if $(ECO_BENCH_SETTING),--bench-setting '$(ECO_BENCH_SETTING)' --bench-tests '$(ECO_BENCH_TESTS)') \
	  --out $(GRADE_BUILD)/design.json

grade-design-update: grade-design
	mkdir -p $(dir $(GRADE_DESIGN))
	cp $(GRADE_BUILD)/design.json $(GRADE_DESIGN)

# every stage from the netlist to GDS, the sign-off command and the own checks, for
# both speed grades, then ECO 1 on each of them, then the compact derivative, its ECO 2 and
# its revision B
signoff:
	bash scripts/signoff.sh cardigan_seq; released=$$?; \
	  bash scripts/signoff.sh cardigan_seq_1200; grade=$$?; \
	  bash scripts/signoff.sh cardigan_seq eco1; released_eco=$$?; \
	  bash scripts/signoff.sh cardigan_seq_1200 eco1; grade_eco=$$?; \
	  bash scripts/signoff.sh cardigan_seq_compact; compact=$$?; \
	  bash scripts/signoff.sh cardigan_seq_compact_b; compact_b=$$?; \
	  [ $$released -eq 0 ] && [ $$grade -eq 0 ] && [ $$released_eco -eq 0 ] && [ $$grade_eco -eq 0 ] && \
	  [ $$compact -eq 0 ] && [ $$compact_b -eq 0 ]
