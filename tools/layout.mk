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

# ECO 2 places nothing of its own, so its check reads the level's routed DEF against the
# derivative's floorplan, with the spare mapping. The mapping's pin: entries name nets of
# the derivative's routed DEF.
layout_check_eco2 = $(filter eco2,$(ECO))
layout_check_floorplan = $(if $(layout_check_eco2),$(eco_base_results),$(layout_results))/2_floorplan.def
layout_check_placed = $(if $(layout_check_eco2),$(layout_level_def),$(layout_results)/3_place.def)
layout_check_map = $(if $(layout_check_eco2), --spare-map $(ECO2_MAP) --base-def $(ECO_BASE_FINAL)/cardigan_seq.def)
# Revision B's added clusters: the group rules and the list that placement wrote
layout_check_groups = $(if $(GRADE_COMPACT_B), --spare-groups flow/spare_groups$(GRADE_SUFFIX).csv \
  --spare-clusters $(layout_results)/spare_clusters.csv)

layout-check:
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(layout_check_floorplan) --placed $(layout_check_placed) \
	  --lef-dir $(PLATFORM_DIR)/lef$(layout_check_map)$(layout_check_groups)

# The floorplan check on spoiled copies of the placed design, each of which must fail on
# its own fault: the coefficient unit moved into the middle of the coefficient band, and
# on the compact derivative one input of a spare NAND cut from its cluster's tie net, and
# on revision B one of output slot 0's two clusters moved west until its nearest merging
# cell stands 12 um from the slot's registers.
# Each spoiled DEF is deleted as soon as its check has run, since the ECO 2 copies are
# routed DEFs of about 60 MB each. The check's log stays as the record of the case.
layout_check_bad = $(CHECK_OUT)/layout_check_bad
layout_check_crowd_x = $(if $(GRADE_COMPACT),59800,73400)
layout_check_faults = crowded $(if $(GRADE_COMPACT),untied) $(if $(GRADE_COMPACT_B),far)

# On ECO 2 the copies are of the level's routed DEF or of the mapping, and the pins to spoil
# are read from the mapping, so that a new mapping needs no new rule:
#   mapped    the first mapped spare input, moved to the core_rst_n net
#   rewired   the first rewired pin of a function cell, moved to the core_rst_n net
#   untied    the B input of the first unused spare NAND, cut from its tie net
#   held      the D input of the spare flip-flop in the cluster of the mapped input, moved
#             to the core_rst_n net
#   unmapped  the last spare of the mapping, left tied off as the derivative has it
#   unknown   the mapping with its first spare renamed to spare_c99_KIND, which no layout holds
# The cells check must fail on the level's DEF without the mapping and with the unknown spare.
layout_check_eco2_faults = mapped rewired untied held unmapped unknown
layout_check_map_rows = '$$4 ~ /^(pin:|net:|tie$$)/'
layout_check_mapped = $(shell awk -F, $(layout_check_map_rows)' && $$1 ~ /^spare_c[0-9][0-9]_/ && $$3 != "Y" \
  && $$4 != "tie" {print $$1, $$3; exit}' $(ECO2_MAP))
layout_check_rewired = $(shell awk -F, $(layout_check_map_rows)' && $$1 !~ /^spare_/ && $$2 != "port" \
  {print $$1, $$3; exit}' $(ECO2_MAP))
# its escaped name as a pattern and as a replacement of sed, and as the check prints it
layout_check_rewired_pattern = $(subst [,\[,$(subst \,\\,$(layout_check_rewired)))
layout_check_rewired_text = $(subst \,\\,$(layout_check_rewired))
layout_check_rewired_name = $(subst \,,$(layout_check_rewired))
layout_check_untied = $(shell awk -F, '{used[$$1]} END {for (row = 0; row < 6; row++) for (column = 0; column < 8; \
  column++) if (!(("spare_c" row column "_nand2") in used)) {print "spare_c" row column "_nand2"; exit}}' $(ECO2_MAP))
layout_check_held = $(word 1,$(subst _, ,$(layout_check_mapped)))_$(word 2,$(subst _, ,$(layout_check_mapped)))_sdfh
layout_check_unmapped = $(shell awk -F, $(layout_check_map_rows)' && $$1 ~ /^spare_c[0-9][0-9]_/ {name = $$1} \
  END {print name}' $(ECO2_MAP))
layout_check_cells = CHECK_DEF=$(layout_level_def) timeout 900 \
  openroad -exit -no_init -threads 4 scripts/check_cells.tcl

.PHONY: layout-check-bad
ifeq ($(ECO),eco2)
layout-check-bad:
	rm -rf $(layout_check_bad)
	mkdir -p $(layout_check_bad)
	test -n "$(word 2,$(layout_check_mapped))" && test -n "$(word 2,$(layout_check_rewired))" \
	  && test -n "$(layout_check_untied)" && test -n "$(layout_check_unmapped)"
	sed -e 's/ ( $(layout_check_mapped) )//' -e 's/( PIN core_rst_n )/& ( $(layout_check_mapped) )/' \
	  $(layout_level_def) > $(layout_check_bad)/mapped.def
	sed -e 's/ ( $(layout_check_rewired_pattern) )//' \
	  -e 's/( PIN core_rst_n )/& ( $(layout_check_rewired_text) )/' \
	  $(layout_level_def) > $(layout_check_bad)/rewired.def
	sed 's/ ( $(layout_check_untied) B )//' $(layout_level_def) > $(layout_check_bad)/untied.def
	sed -e 's/ ( $(layout_check_held) D )//' -e 's/( PIN core_rst_n )/& ( $(layout_check_held) D )/' \
	  $(layout_level_def) > $(layout_check_bad)/held.def
	awk -F, -v spare=$(layout_check_unmapped) '$$1 == spare {print "s/ ( " spare " " $$3 " )//"; \
	  if ($$3 != "Y") inputs = inputs " ( " spare " " $$3 " )"} \
	  END {sub(/_[a-z0-9]+$$/, "", spare); print "s/( " spare "_tie L )/&" inputs "/"}' $(ECO2_MAP) \
	  > $(layout_check_bad)/unmapped.sed
	sed -f $(layout_check_bad)/unmapped.sed $(layout_level_def) > $(layout_check_bad)/unmapped.def
	sed '0,/^spare_c[0-9][0-9]_/s//spare_c99_/' $(ECO2_MAP) > $(layout_check_bad)/unknown.csv
	for case in $(layout_check_eco2_faults); do \
	  def=$(layout_check_bad)/$$case.def; map=$(ECO2_MAP); \
	  if [ $$case = unknown ]; then def=$(layout_level_def); map=$(layout_check_bad)/unknown.csv; fi; \
	  ! cmp -s $$def $(layout_level_def) || ! cmp -s $$map $(ECO2_MAP) || { echo "$$case: not spoiled"; exit 1; }; \
	  python3 scripts/check_floorplan.py --config flow/config.mk \
	    --floorplan $(layout_check_floorplan) --placed $$def --lef-dir $(PLATFORM_DIR)/lef \
	    --spare-map $$map --base-def $(ECO_BASE_FINAL)/cardigan_seq.def > $(layout_check_bad)/$$case.log 2>&1; \
	  status=$$?; rm -f $(layout_check_bad)/$$case.def; \
	  grep '^FAIL' $(layout_check_bad)/$$case.log | sed "s/^/$$case: /"; \
	  test $$status -eq 1 || { echo "$$case: exit status $$status, not 1"; exit 1; }; \
	done
	grep -q '^FAIL  .* used spares wired as the table maps them.*; $(layout_check_mapped) is on core_rst_n, mapped to ' \
	  $(layout_check_bad)/mapped.log
	grep '^FAIL  .* pins of function cells rewired as the table maps them; ' $(layout_check_bad)/rewired.log \
	  | grep -qF '; $(layout_check_rewired_name) is on core_rst_n, '
	grep -q "^FAIL  .* unused spares with every input on their cluster's tie .*; $(layout_check_untied) B is on no net" \
	  $(layout_check_bad)/untied.log
	grep -q '^FAIL  .* spare flip-flops and .* clock gates untouched.*; $(layout_check_held) D is on core_rst_n, not ' \
	  $(layout_check_bad)/held.log
	grep -q '^FAIL  every spare in the table taken off its tie net; $(layout_check_unmapped) is still tied off on ' \
	  $(layout_check_bad)/unmapped.log
	grep -q '^FAIL  spare map: .*; spare_c99_[a-z0-9]* is not in the layout' $(layout_check_bad)/unknown.log
	! CHECK_OUT=$(layout_check_bad)/cells_no_map $(layout_check_cells) > $(layout_check_bad)/cells_no_map.log 2>&1
	! CHECK_OUT=$(layout_check_bad)/cells_unknown CHECK_SPARE_MAP=$(layout_check_bad)/unknown.csv \
	  $(layout_check_cells) > $(layout_check_bad)/cells_unknown.log 2>&1
	grep '^CHECK cells' $(layout_check_bad)/cells_no_map.log $(layout_check_bad)/cells_unknown.log
	grep -q '^CHECK cells FAIL cannot run: spare_c[0-9]*_[a-z0-9]* [A-Z0-9]* is off its tie net; .* CHECK_SPARE_MAP' \
	  $(layout_check_bad)/cells_no_map.log
	grep -q '^CHECK cells FAIL cannot run: 1 spares of .* are not in .*, such as spare_c99_' \
	  $(layout_check_bad)/cells_unknown.log
else
layout-check-bad:
	rm -rf $(layout_check_bad)
	mkdir -p $(layout_check_bad)
	sed -E '/^ *- u_coef_unit\./s/\+ PLACED \( -?[0-9]+ /+ PLACED ( $(layout_check_crowd_x) /' \
	  $(layout_results)/3_place.def > $(layout_check_bad)/crowded.def
	$(if $(GRADE_COMPACT),sed 's/ ( spare_c23_nand2 B )//' $(layout_results)/3_place.def \
	  > $(layout_check_bad)/untied.def)
	$(if $(GRADE_COMPACT_B),python3 scripts/move_spare_cluster.py --def $(layout_results)/3_place.def \
	  --cluster spare_a00 --register u_history.out_data_q --bits 0 13 --distance 12 --out $(layout_check_bad)/far.def)
	for case in $(layout_check_faults); do \
	  python3 scripts/check_floorplan.py --config flow/config.mk \
	    --floorplan $(layout_results)/2_floorplan.def --placed $(layout_check_bad)/$$case.def \
	    --lef-dir $(PLATFORM_DIR)/lef$(layout_check_groups) > $(layout_check_bad)/$$case.log 2>&1; \
	  status=$$?; rm -f $(layout_check_bad)/$$case.def; \
	  grep '^FAIL' $(layout_check_bad)/$$case.log | sed "s/^/$$case: /"; \
	  test $$status -eq 1 || { echo "$$case: exit status $$status, not 1"; exit 1; }; \
	done
	grep -q '^FAIL  coefficient band as placed' $(layout_check_bad)/crowded.log
	$(if $(GRADE_COMPACT),grep -q '^FAIL  every spare input .*spare_c23_nand2 B is not on spare_c23_tie_net' \
	  $(layout_check_bad)/untied.log)
	$(if $(GRADE_COMPACT_B),grep -q '^FAIL  spare group out0: 6 merging cells of its 2 clusters within 10 um' \
	  $(layout_check_bad)/far.log)
	$(if $(GRADE_COMPACT_B),test $$(grep -c '^FAIL' $(layout_check_bad)/far.log) -eq 1)
endif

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
