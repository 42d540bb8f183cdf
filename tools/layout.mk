# Cardigan-SEQ layout: the stock OpenROAD flow scripts of $(FLOW_HOME), run on laypnr
#
#   make layout-import     netlist and constraints into 1_synth.odb
#   make layout-floorplan  outline, pins, scan swap, macros, taps, power grid (2_floorplan.odb)
#   make layout-place      global placement, scan stitch, repair, detailed placement (3_place.odb)
#   make layout-cts        clock tree, bank clock pins, offsets, repair at SS and FF (4_cts.odb)
#   make layout-grt        global route with repair, from 4_cts.odb (5_1_grt.odb)
#   make layout-route      detailed route and filler cells, from 5_1_grt.odb (5_route.odb)
#   make layout-final      final report, DEF, netlist and GDS merge, from 5_route.odb
#   make layout-eco        slew ECO: faster threshold voltages on 5_route.odb, then layout-final again
#   make layout-signoff    copies the final DEF, GDS and netlist to build/layout/final/
#   make layout-check      scripts/check_floorplan.py on the placed design
#   make layout-timing     placed timing at SS and FF, worst paths
#   make layout-ir         static IR drop of the placed design at TT
#   make layout-picture    pictures of the floorplan and the placed design
#   make layout-picture-routed  picture of the final layout
#   make layout-picture-units   placed cells coloured by unit, with a legend
#   make layout-picture-small   small picture of the level's final layout, from its final DEF
#   make layout-picture-bank    close-up of a coefficient bank with its clock gate (ECO=eco1)
#   make layout-clean-STAGE   drops STAGE and what follows, so that it runs again
#
# From the clock tree on, each target starts from the database of the step
# before it, whatever its age, so that a changed step runs alone.
#
# LAYOUT_RUN names the run (the flow's FLOW_VARIANT); LAYOUT_NETLIST, LAYOUT_SDC and
# LAYOUT_OFFSETS replace the synthesis netlist, the functional constraints and the
# offset table (flow/offsets_zero.csv for the reference run offsets_zero).

layout_default_goal := $(.DEFAULT_GOAL)

LAYOUT_DIR ?= $(GRADE_BUILD)/layout
LAYOUT_RUN ?= base
LAYOUT_NETLIST ?= $(SYNTH_DIR)/rtl/cardigan_seq.v
LAYOUT_PNR = /usr/local/bin/laypnr

layout_results = $(LAYOUT_DIR)/results/asap7/cardigan_seq/$(LAYOUT_RUN)
layout_logs = $(LAYOUT_DIR)/logs/asap7/cardigan_seq/$(LAYOUT_RUN)
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  FLOW_VARIANT=$(LAYOUT_RUN) \
  OPENROAD_EXE=$(LAYOUT_PNR) \
  YOSYS_EXE=$(shell command -v yosys) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  $(if $(LAYOUT_SDC),LAYOUT_SDC=$(abspath $(LAYOUT_SDC))) \
  $(if $(LAYOUT_OFFSETS),LAYOUT_OFFSETS=$(abspath $(LAYOUT_OFFSETS)))

# The copied netlist and constraints count as done, or each call starts over
# from the import.
layout_imported = -o $(abspath $(layout_results))/1_2_yosys.v -o $(abspath $(layout_results))/1_2_yosys.sdc

# DEF for the checks and pictures, which read no .odb of laypnr
layout_def = ODB_FILE=$(layout_results)/$(1).odb DEF_FILE=$(layout_results)/$(1).def \
  $(LAYOUT_PNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(layout_logs)/$(1)_def.log 2>&1

.PHONY: layout-import layout-floorplan layout-place layout-check layout-timing layout-ir layout-picture
.PHONY: layout-cts layout-grt layout-route layout-final layout-eco layout-signoff layout-picture-routed
.PHONY: layout-picture-units layout-picture-small layout-picture-bank
.PHONY: layout-clean-floorplan layout-clean-place layout-clean-cts layout-clean-route layout-clean-final

layout-import:
	$(layout_flow) synth

layout-floorplan:
	$(layout_flow) $(layout_imported) floorplan
	$(call layout_def,2_floorplan)

layout-place:
	$(layout_flow) $(layout_imported) place
	$(call layout_def,3_place)

layout-cts:
	$(layout_flow) do-cts
	$(call layout_def,4_cts)

layout-grt:
	$(layout_flow) do-grt

layout-route:
	$(layout_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

layout-final:
	$(layout_flow) do-finish do-gds

# laypnr's timer reads far lower slews than extraction on resistive nets, so OpenROAD
# reads them from the final layout. Drivers that leave a load over the slew limit less
# LAYOUT_ECO_MARGIN percent take a faster threshold voltage in the routed database, which
# needs no new routing, and the final stage runs again. A run without swaps stays as it is.
LAYOUT_ECO_MARGIN ?= 10
layout_eco_swaps = $(layout_results)/6_eco_swaps.txt
layout-eco:
	ECO_DEF=$(layout_results)/6_final.def ECO_SDC=$(abspath $(or $(LAYOUT_SDC),constraints/func.sdc)) \
	  ECO_SWAPS=$(layout_eco_swaps) ECO_MARGIN=$(LAYOUT_ECO_MARGIN) \
	  openroad -exit -no_init -threads 4 flow/eco_slew.tcl > $(layout_logs)/6_eco_slew.log 2>&1 \
	  || (tail -20 $(layout_logs)/6_eco_slew.log; false)
	grep '^eco_slew: ' $(layout_logs)/6_eco_slew.log
	if [ -s $(layout_eco_swaps) ]; then \
	  cp $(layout_results)/5_route.odb $(layout_results)/5_route_pre_eco.odb && \
	  ECO_ODB=$(layout_results)/5_route.odb ECO_SWAPS=$(layout_eco_swaps) \
	    $(LAYOUT_PNR) -exit -no_init flow/eco_apply.tcl > $(layout_logs)/6_eco_apply.log 2>&1 && \
	  grep '^eco_apply: ' $(layout_logs)/6_eco_apply.log && \
	  $(layout_flow) do-finish do-gds; \
	fi

# ECO 1 (ECO=eco1): flow/eco_gates.tcl puts the bank clock gates into a copy of the grade's
# routed database, after its slew ECO, as 5_route.odb of the ECO's own run; the final stage
# follows. The flow's run target pipes the log through tee, so success is read from the log.
ECO_GATE_CELLS ?= $(foreach size,1 2 3 4 5,ICGx$(size)_ASAP7_75t_R ICGx$(size)_ASAP7_75t_SL)
ECO_TIE_CELL ?= TIELOx1_ASAP7_75t_R
eco_base_results = $(LAYOUT_DIR)/results/asap7/cardigan_seq/$(ECO_BASE_RUN)
.PHONY: layout-gates
layout-gates:
	$(if $(ECO),,$(error layout-gates needs ECO=eco1))
	mkdir -p $(layout_results) $(layout_logs)
	rm -f $(layout_results)/5_route.odb $(layout_results)/6_*
	cp $(eco_base_results)/5_route.odb $(layout_results)/5_route_base.odb
	cp $(eco_base_results)/5_route.sdc $(layout_results)/5_route_base.sdc
	cp $(eco_base_results)/5_route.sdc $(layout_results)/5_route.sdc
	ECO_GATE_CELLS="$(ECO_GATE_CELLS)" ECO_TIE_CELL=$(ECO_TIE_CELL) \
	  $(layout_flow) run RUN_SCRIPT=$(CURDIR)/flow/eco_gates.tcl RUN_LOG_NAME_STEM=5_4_eco_gates > /dev/null 2>&1 || true
	grep '^eco_gates: ' $(layout_logs)/5_4_eco_gates.log | tail -4
	grep -q '^eco_gates: .* router violations' $(layout_logs)/5_4_eco_gates.log || (tail -20 $(layout_logs)/5_4_eco_gates.log; false)
	test -s $(layout_results)/5_route.odb
	$(layout_flow) do-finish do-gds

# the files that signoff/cardigan_seq.toml names
LAYOUT_FINAL_DIR ?= $(LAYOUT_DIR)/final
layout-signoff:
	mkdir -p $(LAYOUT_FINAL_DIR)
	cp $(layout_results)/6_final.def $(LAYOUT_FINAL_DIR)/cardigan_seq.def
	cp $(layout_results)/6_final.gds $(LAYOUT_FINAL_DIR)/cardigan_seq.gds
	cp $(layout_results)/6_final.v $(LAYOUT_FINAL_DIR)/cardigan_seq.v
	echo $(LAYOUT_RUN) > $(LAYOUT_FINAL_DIR)/run.txt

layout-check:
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(layout_results)/2_floorplan.def --placed $(layout_results)/3_place.def \
	  --lef-dir $(PLATFORM_DIR)/lef

# The floorplan check on spoiled copies of the placed design, each of which must fail on
# its own fault: the coefficient unit moved into the middle of the coefficient band, and
# on the compact derivative one input of a spare NAND cut from its cluster's tie net.
layout_check_bad = $(CHECK_OUT)/layout_check_bad
layout_check_crowd_x = $(if $(GRADE_COMPACT),59800,73400)
layout_check_faults = crowded $(if $(GRADE_COMPACT),untied)

.PHONY: layout-check-bad
layout-check-bad:
	rm -rf $(layout_check_bad)
	mkdir -p $(layout_check_bad)
	sed -E '/^ *- u_coef_unit\./s/\+ PLACED \( -?[0-9]+ /+ PLACED ( $(layout_check_crowd_x) /' \
	  $(layout_results)/3_place.def > $(layout_check_bad)/crowded.def
	$(if $(GRADE_COMPACT),sed 's/ ( spare_c23_nand2 B )//' $(layout_results)/3_place.def \
	  > $(layout_check_bad)/untied.def)
	for case in $(layout_check_faults); do \
	  python3 scripts/check_floorplan.py --config flow/config.mk \
	    --floorplan $(layout_results)/2_floorplan.def --placed $(layout_check_bad)/$$case.def \
	    --lef-dir $(PLATFORM_DIR)/lef > $(layout_check_bad)/$$case.log 2>&1; \
	  status=$$?; grep '^FAIL' $(layout_check_bad)/$$case.log | sed "s/^/$$case: /"; \
	  test $$status -eq 1 || { echo "$$case: exit status $$status, not 1"; exit 1; }; \
	done
	grep -q '^FAIL  coefficient band as placed' $(layout_check_bad)/crowded.log
	$(if $(GRADE_COMPACT),grep -q '^FAIL  every spare input .*spare_c23_nand2 B is not on spare_c23_tie_net' \
	  $(layout_check_bad)/untied.log)

layout-timing:
	RUN_DIR=$(layout_results) $(LAYOUT_PNR) -exit -threads 8 tools/layout_timing.tcl \
	  > $(layout_logs)/3_place_timing.txt 2>&1
	grep -E '^(wns|tns|worst slack)' $(layout_logs)/3_place_timing.txt

layout-ir:
	RUN_DIR=$(layout_results) OUT=$(layout_logs) \
	  LAYOUT_SDC=$(abspath $(or $(LAYOUT_SDC),constraints/func.sdc)) \
	  $(LAYOUT_PNR) -exit -threads 8 tools/layout_ir.tcl > $(layout_logs)/3_place_ir.txt 2>&1
	grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(layout_logs)/3_place_ir.txt

# OpenROAD draws the pictures from DEF, offscreen.
LAYOUT_PICTURES ?= $(LAYOUT_DIR)/pictures/$(LAYOUT_RUN)
layout_picture = LAYOUT_DEF=$(layout_results)/$(1).def LAYOUT_PNG=$(LAYOUT_PICTURES)/$(2).png \
  LAYOUT_VIEW=$(3) QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl \
  > $(LAYOUT_PICTURES)/$(2).log 2>&1

layout-picture:
	mkdir -p $(LAYOUT_PICTURES)
	$(call layout_picture,2_floorplan,floorplan,grid)
	$(call layout_picture,3_place,placed,cells)
	$(call layout_picture,3_place,congestion,congestion)

layout-picture-routed:
	mkdir -p $(LAYOUT_PICTURES)
	$(call layout_picture,6_final,routed,cells)

# save_image colours instances only as outlines in its eight fixed highlight
# colours, and only those it can select by name, so KLayout draws this one.
layout-picture-units:
	mkdir -p $(LAYOUT_PICTURES)
	python3 scripts/layout_picture_units.py --def $(layout_results)/3_place.def \
	  --lef-dir $(PLATFORM_DIR)/lef --png $(LAYOUT_PICTURES)/placed_units.png

# The level's final DEF: build/layout/final for a grade, its ECO folder with ECO=eco1.
# Pictures are named after the level (routed_1200_eco1_small.png), so that
# LAYOUT_PICTURES=doc/pictures writes them in place.
layout_level_def = $(LAYOUT_FINAL_DIR)/cardigan_seq.def
layout_level_name = $(if $(ECO),$(ECO_LEVEL),$(GRADE))
LAYOUT_BANK_LANE ?= 3
LAYOUT_BANK ?= a

layout-picture-small:
	mkdir -p $(LAYOUT_PICTURES) $(layout_logs)
	LAYOUT_DEF=$(layout_level_def) LAYOUT_PNG=$(LAYOUT_PICTURES)/routed$(GRADE_SUFFIX)_small.png \
	  LAYOUT_VIEW=cells LAYOUT_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(layout_logs)/picture_small.log 2>&1 \
	  || (tail -20 $(layout_logs)/picture_small.log; false)
	test -s $(LAYOUT_PICTURES)/routed$(GRADE_SUFFIX)_small.png

# KLayout draws the bank; OpenROAD's highlighted nets drown in the other routing.
layout-picture-bank:
	mkdir -p $(LAYOUT_PICTURES)
	python3 scripts/layout_picture_bank.py --def $(layout_level_def) --lef-dir $(PLATFORM_DIR)/lef \
	  --lane $(LAYOUT_BANK_LANE) --bank $(LAYOUT_BANK) --title $(layout_level_name) \
	  --png $(LAYOUT_PICTURES)/$(patsubst _%,%,$(GRADE_SUFFIX)_bank_gate.png)

layout-clean-floorplan:
	$(layout_flow) clean_floorplan clean_place clean_cts clean_route clean_finish

layout-clean-place:
	$(layout_flow) clean_place clean_cts clean_route clean_finish

layout-clean-cts:
	$(layout_flow) clean_cts clean_route clean_finish

layout-clean-route:
	$(layout_flow) clean_route clean_finish

layout-clean-final:
	$(layout_flow) clean_finish

.DEFAULT_GOAL := $(layout_default_goal)
