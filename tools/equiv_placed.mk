# Equivalence of the placed netlist (scan stitched) with the RTL, for CI

equiv_placed_default_goal := $(.DEFAULT_GOAL)

EQUIV_PLACED_DIR ?= build/equiv_placed
EQUIV_PLACED_ODB ?= $(layout_results)/3_place.odb

# Repair in the layout may also use SLVT buffers and gates.
equiv_placed_slvt = $(foreach lib,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)),'$(lib)', )

.PHONY: equiv-placed

# The reference is the level's own design description (the patched copy on the compact
# derivative). The placed design has scan chains that the RTL lacks: scan_en and scan_mode are held
# at 0, and scan_out is taken off both sides.
equiv-placed:
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	ODB=$(EQUIV_PLACED_ODB) OUT=$(EQUIV_PLACED_DIR)/placed_full.v $(EQUIV_PLACED_MAPPING) \
	  $(LAYOUT_PNR) -exit -no_init tools/write_netlist.tcl > $(EQUIV_PLACED_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_PLACED_DIR)/write_netlist.log; exit 1; }
	$(if $(EQUIV_PLACED_MAPPING),grep '^eco2_stage: ' $(EQUIV_PLACED_DIR)/write_netlist.log)
	python3 scripts/drop_output_port.py scan_out $(EQUIV_PLACED_DIR)/placed_full.v $(EQUIV_PLACED_DIR)/in/placed.v
	gatesyn ref --top cardigan_seq $(patsubst %,--lib %,$(eqcheck_libs)) \
	  --remove-port scan_out -o $(EQUIV_PLACED_DIR)/in/ref.v \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))') \
	  > $(EQUIV_PLACED_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/rtl/stages $(EQUIV_PLACED_DIR)/in/
	$(eqcheck_job) | sed -e 's#in/cardigan_seq.v#in/placed.v#' -e 's#constants: {scan_en: 0}#constants: {scan_en: 0, scan_mode: 0}#' \
	  -e "s#^liberty_files: \[#liberty_files: [$(equiv_placed_slvt)#" \
	  > $(EQUIV_PLACED_DIR)/job.yaml
	! grep -n 'PLATFORM_DIR' $(EQUIV_PLACED_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_PLACED_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  grep Verdict run.log; exit $$status

.DEFAULT_GOAL := $(equiv_placed_default_goal)
