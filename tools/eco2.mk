# ECO 2 on the compact derivative: the cones on the spare kinds, the spare mapping and the
# metal-only layout stage (GRADE=cardigan_seq_compact ECO=eco2)
#
#   make eco2-cones     synthesis of eco/eco2_cones.sv onto the spare cells' kinds alone
#   make eco2-map       the spare mapping and its reach table from the derivative's routed DEF
#   make eco2-map-check the committed mapping (eco/eco2_spare_map.csv) against eco2-map's

ECO2_DIR = build/compact/eco2
ECO2_CONES = eco2_clamp_qn eco2_id
ECO2_SPARE_CELLS = $(addsuffix _ASAP7_75t_R,INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1)
eco2_cone_libs = $(foreach group,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 \
  OA_RVT_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)

.PHONY: eco2-cones eco2-map eco2-map-check

# Every cell of the four libraries but the spare kinds is dont_use.
eco2-cones:
	mkdir -p $(ECO2_DIR)/cones
	for lib in $(eco2_cone_libs); do zcat $$lib | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p'; done \
	  | sort -u | grep -vxF $(addprefix -e ,$(ECO2_SPARE_CELLS)) > $(ECO2_DIR)/cones/dont_use.txt
	test $$(wc -l < $(ECO2_DIR)/cones/dont_use.txt) -gt 100
	for cone in $(ECO2_CONES); do \
	  gatesyn --top $$cone $(addprefix --lib ,$(eco2_cone_libs)) \
	    $$(sed 's/^/--dont-use /' $(ECO2_DIR)/cones/dont_use.txt) --sdc eco/eco2_cones.sdc \
	    -o $(ECO2_DIR)/cones/$$cone.v eco/eco2_cones.sv > $(ECO2_DIR)/cones/$$cone.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/cones/$$cone.log; exit 1; }; \
	  grep -q 'PROOF-001.*proved' $(ECO2_DIR)/cones/$$cone.log || { echo "$$cone: no self-check proof"; exit 1; }; \
	  echo "$$cone: $$(grep -c '_ASAP7_75t_R ' $(ECO2_DIR)/cones/$$cone.v) cells"; \
	done

# The metal-only stage on a copy of the derivative's routed database (after its slew ECO):
# the mapping with the changed nets' wires removed, every other net held as a special net
# in a session of the router's own, the new wiring spliced back, then the final stage.
# The flow's run target pipes its log through tee, so success is read from the log.
eco2_base_results = $(LAYOUT_DIR)/results/asap7/cardigan_seq/$(ECO_BASE_RUN)
ECO2_MAP ?= eco/eco2_spare_map.csv
eco2_run = $(layout_flow) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=5_4_$(1) > /dev/null 2>&1 || true; \
  grep -q '^$(1): ' $(layout_logs)/5_4_$(1).log || { tail -20 $(layout_logs)/5_4_$(1).log; exit 1; }; \
  grep '^$(1): ' $(layout_logs)/5_4_$(1).log

.PHONY: layout-spares
layout-spares:
	$(if $(filter eco2,$(ECO)),,$(error layout-spares needs GRADE=cardigan_seq_compact ECO=eco2))
	mkdir -p $(layout_results) $(layout_logs)
	rm -f $(layout_results)/5_route.odb $(layout_results)/5_4_eco2_* $(layout_results)/6_*
	cp $(eco2_base_results)/5_route.odb $(layout_results)/5_route_base.odb
	cp $(eco2_base_results)/5_route.sdc $(layout_results)/5_route_base.sdc
	cp $(eco2_base_results)/5_route.sdc $(layout_results)/5_route.sdc
	export ECO2_MAP=$(abspath $(ECO2_MAP)) ECO2_CHANGED=$(abspath $(layout_results))/5_4_eco2_changed.txt \
	  ECO2_SCRIPT_DIR=$(CURDIR)/flow; $(call eco2_run,eco2_stage)
	python3 scripts/eco2_def.py hold --def $(layout_results)/5_4_eco2_patched.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --changed $(layout_results)/5_4_eco2_changed.txt \
	  --out $(layout_results)/5_4_eco2_held.def
	$(call eco2_run,eco2_route)
	python3 scripts/eco2_def.py splice --def $(layout_results)/5_4_eco2_patched.def \
	  --routed $(layout_results)/5_4_eco2_routed.def --changed $(layout_results)/5_4_eco2_changed.txt \
	  --out $(layout_results)/5_4_eco2_spliced.def
	$(call eco2_run,eco2_load)
	$(layout_flow) do-finish do-gds

# before routing: the derivative's database as it is and with the mapping, wires estimated
.PHONY: eco2-timing
eco2-timing:
	mkdir -p $(ECO2_DIR)/map
	for side in base mapped; do \
	  ECO2_BASE_ODB=$(eco2_base_results)/5_route.odb ECO2_BASE_SDC=$(eco2_base_results)/5_route.sdc \
	  ECO2_APPLY=$$([ $$side = mapped ] && echo 1 || echo 0) ECO2_MAP=$(abspath $(ECO2_MAP)) \
	  ECO2_CHANGED=$(ECO2_DIR)/map/timing_changed.txt ECO2_SCRIPT_DIR=$(CURDIR)/flow \
	  ECO2_TIMING_OUT=$(ECO2_DIR)/map/timing_$$side.tsv \
	    $(LAYOUT_PNR) -exit -threads 4 tools/eco2_timing.tcl > $(ECO2_DIR)/map/timing_$$side.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/map/timing_$$side.log; exit 1; }; \
	  grep '^eco2_timing: ' $(ECO2_DIR)/map/timing_$$side.log || exit 1; \
	done

# CI: the committed mapping on the derivative's placed database of a run (EQUIV_PLACED_BASE_RUN,
# ci in CI), then the equivalence of that netlist with the level's patched copy
EQUIV_PLACED_BASE_RUN ?= compact
.PHONY: eco2-equiv-placed
eco2-equiv-placed:
	$(MAKE) --no-print-directory equiv-placed \
	  EQUIV_PLACED_ODB=$(LAYOUT_DIR)/results/asap7/cardigan_seq/$(EQUIV_PLACED_BASE_RUN)/3_place.odb \
	  EQUIV_PLACED_MAPPING="ECO2_MAP=$(abspath $(ECO2_MAP)) ECO2_SCRIPT_DIR=$(CURDIR)/flow \
	    ECO2_CHANGED=$(abspath $(EQUIV_PLACED_DIR))/changed.txt"
