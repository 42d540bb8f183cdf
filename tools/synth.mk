# Synthesis and equivalence, run from the repository root

synth_default_goal := $(.DEFAULT_GOAL)

SYNTH_DIR ?= $(GRADE_BUILD)/synth
SYNTH_WIDTHS ?= 10 11 12 13 14

# A trial width goes to its own folder, the package's width to rtl/.
COEF_WIDTH ?=
synth_tag = $(if $(COEF_WIDTH),w$(COEF_WIDTH),rtl)
synth_out = $(SYNTH_DIR)/$(synth_tag)
SYNTH_NETLIST = $(synth_out)/cardigan_seq.v

# The level's design description and the sources that it lists: design.json and rtl/,
# or with ECO=eco1 the ECO level's description and the patched copy. tools/synth.tcl
# reads the same description through SYNTH_DESIGN.
SYNTH_DESIGN ?= design.json
synth_design_files := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGN) 2>/dev/null)

synth_sources := $(SYNTH_DESIGN) $(synth_design_files) constraints/func.sdc constraints/grade.tcl constraints/grades.txt tools/synth.tcl

# A missing description or source stops the build with its own name, not the netlist's.
synth_missing := $(filter-out $(wildcard $(synth_sources)),$(synth_sources))
ifneq ($(synth_missing),)
$(synth_missing):
	@echo "synthesis: $@ is missing$(if $(filter $(ECO_RTL_DIR)/%,$@), (make eco-rtl writes the patched copy))" >&2; false
endif

.PHONY: synth synth-units synth-widths equiv

# The package width's netlist is also the one that sign-off reads.
synth: $(SYNTH_NETLIST) $(if $(COEF_WIDTH),,$(SYNTH_DIR)/cardigan_seq.v)

$(SYNTH_DIR)/cardigan_seq.v: $(SYNTH_DIR)/rtl/cardigan_seq.v
	cp $< $@

synth_width = $(patsubst w%,%,$(filter w%,$(1)))

$(SYNTH_DIR)/%/cardigan_seq.v: $(synth_sources)
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) flat $(call synth_width,$*) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep -E 'FLOW-04[0-6]|PROOF-001' $(@D)/synth.log

# Cells grouped by unit, from a second build that keeps the units but optimises across them
synth-units: $(synth_out)/units/cells.txt

$(SYNTH_DIR)/%/units/cells.txt: $(synth_sources)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) units $(call synth_width,$*) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep -E 'FLOW-040' $(@D)/synth.log

synth-widths:
	for width in $(SYNTH_WIDTHS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth synth-units COEF_WIDTH=$$width || exit 1; \
	done

# The equivalence job's settings with the kit's folder written in for $$PLATFORM_DIR,
# and the Liberty files that they name.
eqcheck_job = sed -e 's|\$$PLATFORM_DIR|$(PLATFORM_DIR)|g' tools/eqcheck.yaml
eqcheck_libs = $(shell sed -n "s/^liberty_files: \[\(.*\)\]/\1/p" tools/eqcheck.yaml | tr -d "'," \
  | sed 's|\$$PLATFORM_DIR|$(PLATFORM_DIR)|g')

# eqcheck takes no path through a link and no input in its own folder, so the job runs in the
# real folder with its inputs one level down.
equiv: $(SYNTH_NETLIST)
	rm -rf $(synth_out)/equiv
	mkdir -p $(synth_out)/equiv/in
	cp -r $(synth_out)/cardigan_seq.v $(synth_out)/ref.v $(synth_out)/ref.v.boxes $(synth_out)/stages $(synth_out)/equiv/in/
	$(eqcheck_job) > $(synth_out)/equiv/job.yaml
	! grep -n 'PLATFORM_DIR' $(synth_out)/equiv/job.yaml
	cd $$(readlink -f $(synth_out)/equiv) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee time.txt; \
	  grep Verdict run.log; exit $$status

.DEFAULT_GOAL := $(synth_default_goal)

# ECO 1's patched copy against the frozen RTL, with the models of the bank and the clock
# gate in place of the macros. eco-prove-bad crosses bank A's gate onto bank B's enable
# in a scratch copy, and passes only if the proof then fails on bank A.
ECO_PROVE_DIR = build/eco1/prove
eco_prove = ECO_PROVE_DESIGN=design.json ECO_PROVE_GOLDEN=rtl ECO_PROVE_REVISED=$(1) ECO_PROVE_OUT=$(2) \
  timeout 1200 yosys -q -l $(2)/prove.log -c tools/eco_prove.tcl

.PHONY: eco-prove eco-prove-bad

eco-prove: eco-rtl
	rm -rf $(ECO_PROVE_DIR)/good
	mkdir -p $(ECO_PROVE_DIR)/good
	start=$$(date +%s); $(call eco_prove,$(ECO_RTL_DIR),$(ECO_PROVE_DIR)/good) > /dev/null; status=$$?; \
	  echo "eco-prove: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(ECO_PROVE_DIR)/good/time.txt; \
	  grep -E '^eco-prove:|Of those|ERROR' $(ECO_PROVE_DIR)/good/prove.log; exit $$status

eco-prove-bad: eco-rtl
	rm -rf $(ECO_PROVE_DIR)/bad
	mkdir -p $(ECO_PROVE_DIR)/bad
	cp -r $(ECO_RTL_DIR) $(ECO_PROVE_DIR)/bad/rtl
	sed -i '/u_bank_a_gate (/,/);/ s/\.en *(bank_a_ce)/.en     (bank_b_ce)/' $(ECO_PROVE_DIR)/bad/rtl/seq_residue_lane.sv
	test "$$(diff $(ECO_RTL_DIR)/seq_residue_lane.sv $(ECO_PROVE_DIR)/bad/rtl/seq_residue_lane.sv | grep -c '^>')" = 1
	start=$$(date +%s); $(call eco_prove,$(ECO_PROVE_DIR)/bad/rtl,$(ECO_PROVE_DIR)/bad) > /dev/null; status=$$?; \
	  echo "eco-prove-bad: proof exit $$status after $$(( $$(date +%s) - start )) s" | tee $(ECO_PROVE_DIR)/bad/time.txt; \
	  grep -E '^eco-prove:|Of those|ERROR' $(ECO_PROVE_DIR)/bad/prove.log; \
	  test $$status = 1 && grep -q 'Unproven .*u_bank_a\.u_macro\.mem' $(ECO_PROVE_DIR)/bad/status.txt

# ECO 2's patched copy against the compact derivative's, at the two modules that the patch
# changes. eco2-prove-bad runs the proof on two scratch copies and passes only if each fails
# on its own rules: a clamp whose zero detect leaves out bit 1, so that it also fires on
# -8190, and an identifier whose byte 1 changes too. It then runs the good copy with a limit
# too short to finish, which must fail with every unfinished check on TIMEOUT.
# The script holds the solver to ECO2_PROVE_LIMIT seconds from its start. The outer timeout,
# a minute later, catches a hang elsewhere, and make writes its kill into the log, which
# yosys cannot do once killed.
ECO2_PROVE_DIR = build/eco2/prove
ECO2_PROVE_LIMIT ?= 600
eco2_prove = ECO2_PROVE_DESIGN=designs/cardigan_seq_compact_eco2.json ECO2_PROVE_DERIVATIVE=$(ECO_RTL_DIR) \
  ECO2_PROVE_PATCHED=$(1) ECO2_PROVE_OUT=$(2) ECO2_PROVE_LIMIT=$(3) \
  timeout $$(( $(3) + 60 )) yosys -q -l $(2)/prove.log -c tools/eco2_prove.tcl
eco2_prove_run = start=$$(date +%s); $(call eco2_prove,$(1),$(2),$(or $(4),$(ECO2_PROVE_LIMIT))) > /dev/null; status=$$?; \
  if [ $$status = 124 ]; then \
    echo "eco2-prove: TIMEOUT, stopped by the outer limit of $$(( $(or $(4),$(ECO2_PROVE_LIMIT)) + 60 )) s" >> $(2)/prove.log; \
  fi; \
  echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s" | tee $(2)/time.txt; \
  grep -E '^eco2-prove:|ERROR' $(2)/prove.log

.PHONY: eco2-prove eco2-prove-bad

eco2-prove: eco2-rtl
	rm -rf $(ECO2_PROVE_DIR)/good
	mkdir -p $(ECO2_PROVE_DIR)/good
	$(call eco2_prove_run,$(ECO2_RTL_DIR),$(ECO2_PROVE_DIR)/good,eco2-prove); exit $$status

eco2-prove-bad: eco2-rtl
	rm -rf $(ECO2_PROVE_DIR)/bad_clamp $(ECO2_PROVE_DIR)/bad_id $(ECO2_PROVE_DIR)/bad_limit
	mkdir -p $(ECO2_PROVE_DIR)/bad_clamp $(ECO2_PROVE_DIR)/bad_id $(ECO2_PROVE_DIR)/bad_limit
	cp -r $(ECO2_RTL_DIR) $(ECO2_PROVE_DIR)/bad_clamp/rtl
	sed -i 's/\[OUT_WIDTH\*slot + 1 +: OUT_WIDTH - 2\]/[OUT_WIDTH*slot + 2 +: OUT_WIDTH - 3]/' \
	  $(ECO2_PROVE_DIR)/bad_clamp/rtl/cardigan_seq.sv
	test "$$(diff $(ECO2_RTL_DIR)/cardigan_seq.sv $(ECO2_PROVE_DIR)/bad_clamp/rtl/cardigan_seq.sv | grep -c '^>')" = 1
	cp -r $(ECO2_RTL_DIR) $(ECO2_PROVE_DIR)/bad_id/rtl
	sed -i "s/{BLOCK_ID\[31:8\], METAL_REVISION}/{BLOCK_ID[31:16], 8'h52, METAL_REVISION}/" \
	  $(ECO2_PROVE_DIR)/bad_id/rtl/seq_regs.sv
	test "$$(diff $(ECO2_RTL_DIR)/seq_regs.sv $(ECO2_PROVE_DIR)/bad_id/rtl/seq_regs.sv | grep -c '^>')" = 1
	$(call eco2_prove_run,$(ECO2_PROVE_DIR)/bad_clamp/rtl,$(ECO2_PROVE_DIR)/bad_clamp,eco2-prove-bad clamp); \
	  test $$status = 1 && \
	  test "$$(grep -v ' PASS$$' $(ECO2_PROVE_DIR)/bad_clamp/results.txt)" = "cardigan_seq clamp_only_on_minimum FAIL" && \
	  grep -q 'clamp_only_on_minimum fails at slot [0-7], whose register holds -8190$$' $(ECO2_PROVE_DIR)/bad_clamp/prove.log
	$(call eco2_prove_run,$(ECO2_PROVE_DIR)/bad_id/rtl,$(ECO2_PROVE_DIR)/bad_id,eco2-prove-bad identifier); \
	  test $$status = 1 && \
	  test "$$(grep -v ' PASS$$' $(ECO2_PROVE_DIR)/bad_id/results.txt | tr '\n' ' ')" = "seq_regs rdata_upper FAIL seq_regs id_value FAIL " && \
	  grep -q "id_value counterexample patched_cmd_rdata__d = 32'h53455202$$" $(ECO2_PROVE_DIR)/bad_id/prove.log
	$(call eco2_prove_run,$(ECO2_RTL_DIR),$(ECO2_PROVE_DIR)/bad_limit,eco2-prove-bad limit,2); \
	  test $$status = 1 && \
	  test -z "$$(grep -v -e ' PASS$$' -e ' TIMEOUT$$' $(ECO2_PROVE_DIR)/bad_limit/results.txt)" && \
	  grep -q 'cardigan_seq clamp_only_on_minimum TIMEOUT$$' $(ECO2_PROVE_DIR)/bad_limit/results.txt && \
	  grep -q 'ERROR: .* of them on TIMEOUT at the limit of 2 s' $(ECO2_PROVE_DIR)/bad_limit/prove.log && \
	  ! grep -q 'PROVED' $(ECO2_PROVE_DIR)/bad_limit/prove.log
