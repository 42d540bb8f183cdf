# Cardigan-SEQ power per mode at TT, from the routed netlist simulated by Poppy

power_default_goal := $(.DEFAULT_GOAL)

POWER_DIR ?= $(GRADE_BUILD)/power
POWER_NETLIST ?= $(GRADE_BUILD)/layout/final/cardigan_seq.v
POWER_DEF ?= $(GRADE_BUILD)/layout/final/cardigan_seq.def
POWER_SEED ?= 1
POWER_JOBS ?= 4

power_sim = $(POWER_DIR)/sim
power_spef = $(POWER_DIR)/cardigan_seq_TT.spef
power_modes = func stream idle shift capture
power_reports = $(foreach mode,$(power_modes),$(POWER_DIR)/$(mode)/power.txt)
power_inputs = $(power_sim)/vt_cells.v $(power_sim)/flops.sdf $(power_sim)/power_banks.svh \
  $(power_sim)/workload.f $(power_sim)/modes.f
power_sta = openroad -exit -no_init -threads 1

# A level whose bank clock gates come from synthesis (the compact derivative) is measured as
# built and as a reference with the 16 gates held open (POWER_GATES=open, in POWER_OPEN_DIR),
# each with every coefficient bank's power.
POWER_REFERENCE ?= $(GRADE_COMPACT)
POWER_OPEN_DIR ?= $(LEVEL_BUILD)/power_open
POWER_GATES ?=
power_open_sources = $(if $(filter open,$(POWER_GATES)),scripts/power_gates_open.sv)
power_open_inputs = $(if $(power_open_sources),$(power_sim)/power_gates_open.svh $(power_open_sources))
power_banks = $(if $(or $(POWER_REFERENCE),$(power_open_sources)),1)
power_bank_reports = $(if $(power_banks),$(foreach mode,$(power_modes),$(POWER_DIR)/$(mode)/banks.txt))

# all 16 gates held open in a reference run
power_open_count = test "$$(grep -c '^POWER bank gate held open: ' $(1))" -eq 16 \
	  || { echo "$(1): not the 16 bank gates held open"; rm -f $(2); false; }
power_open_held = $(if $(power_open_sources),$(call power_open_count,$(1),$(2)))

# Every job runs on one thread, and make runs POWER_JOBS of them side by side.
power_poppy = poppy sim -notimingchecks --threads 1 --build-threads 1 -initreg random:$(POWER_SEED) \
  --activity-scope $(1).dut

.PHONY: power-modes power-modes-table power-modes-open power-modes-bad

power-modes:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(POWER_JOBS) power-modes-table \
	  $(if $(POWER_REFERENCE),power-modes-open)

power-modes-table: $(POWER_DIR)/modes.txt

# The reference is a make of its own, which shares the jobs of the one above it.
power-modes-open:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) POWER_DIR=$(POWER_OPEN_DIR) POWER_GATES=open \
	  POWER_REFERENCE= power-modes-table

$(POWER_DIR)/modes.txt: $(power_reports) $(power_bank_reports) scripts/power_modes.py
	python3 scripts/power_modes.py summary --dir $(POWER_DIR) --out $@

# simulation inputs from the routed netlist
$(power_inputs) &: $(POWER_NETLIST) scripts/power_modes.py
	python3 scripts/power_modes.py prepare --netlist $(POWER_NETLIST) --out $(power_sim)

$(power_sim)/power_gates_open.svh: $(POWER_NETLIST) scripts/power_gates_open.py scripts/power_modes.py
	mkdir -p $(@D)
	python3 scripts/power_gates_open.py --netlist $(POWER_NETLIST) --out $@

$(power_spef): $(POWER_DEF) scripts/power_modes.tcl
	mkdir -p $(@D)
	rm -f $@
	POWER_STEP=extract POWER_DEF=$(POWER_DEF) POWER_SPEF=$@ \
	  $(power_sta) scripts/power_modes.tcl > $(POWER_DIR)/extract.log 2>&1 || (tail -20 $(POWER_DIR)/extract.log; false)

# The workload is the bench's own test, so the run must end in its pass line.
# It is the longest job by far, because counting activity slows the simulator
# down many times over, from the start of the run whatever the window.
$(POWER_DIR)/func/activity.saif: $(power_inputs) tb/cardigan_seq_tb.sv tb/seq_model_pkg.sv \
  tb/power_workload_banks.sv $(power_open_inputs)
	mkdir -p $(@D)
	rm -f $@
	$(call power_poppy,cardigan_seq_tb) -f $(power_sim)/workload.f $(power_open_sources) --top cardigan_seq_tb \
	  -sdf max:cardigan_seq_tb.dut=$(power_sim)/flops.sdf --activity $@ \
	  +test=workload $(ECO_BENCH_SETTING) +seed=$(POWER_SEED) +period_ns=$(GRADE_PERIOD_NS) > $(@D)/sim.log 2>&1 || (tail -20 $(@D)/sim.log; rm -f $@; false)
	grep -qx 'BENCH PASS' $(@D)/sim.log || (tail -20 $(@D)/sim.log; rm -f $@; false)
	$(call power_open_held,$(@D)/sim.log,$@)

# The stream is the workload's throughput window. The simulator counts activity from a
# given time to the end of the run, so a plain run finds the window in the lines that the
# bench prints, two counting runs start at its start and at its end, and their difference
# is the window. All three are the same run, which the lines in each log show.
power_stream = $(POWER_DIR)/stream
power_workload_sources = tb/cardigan_seq_tb.sv tb/seq_model_pkg.sv tb/power_workload_banks.sv $(power_open_inputs)
power_workload_run = poppy sim -notimingchecks --threads 1 --build-threads 1 -initreg random:$(POWER_SEED) \
  -f $(power_sim)/workload.f $(power_open_sources) --top cardigan_seq_tb -sdf max:cardigan_seq_tb.dut=$(power_sim)/flops.sdf \
  +test=workload $(ECO_BENCH_SETTING) +seed=$(POWER_SEED) +period_ns=$(GRADE_PERIOD_NS)

$(power_stream)/window.log: $(power_inputs) $(power_workload_sources)
	mkdir -p $(@D)
	rm -f $@
	$(power_workload_run) > $@.part 2>&1 || (tail -20 $@.part; false)
	$(call power_open_held,$@.part,$@.part)
	mv $@.part $@

$(power_stream)/window.txt: $(power_stream)/window.log scripts/power_modes.py
	rm -f $@
	python3 scripts/power_modes.py window --log $< --out $@

$(power_stream)/from.saif $(power_stream)/to.saif: $(power_stream)/%.saif: $(power_stream)/window.txt
	rm -f $@
	$(power_workload_run) --activity-scope cardigan_seq_tb.dut --activity $@ \
	  --activity-from $$(awk '$$1 == "$*_ps" {print $$2}' $<) > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; rm -f $@; false)
	grep -qx 'BENCH PASS' $(@D)/$*.log || (tail -20 $(@D)/$*.log; rm -f $@; false)
	$(call power_open_held,$(@D)/$*.log,$@)

$(power_stream)/activity.saif: $(power_stream)/from.saif $(power_stream)/to.saif scripts/power_modes.py
	rm -f $@
	python3 scripts/power_modes.py difference --window $(@D)/window.txt --from-saif $(@D)/from.saif \
	  --to-saif $(@D)/to.saif --logs $(@D)/window.log $(@D)/from.log $(@D)/to.log \
	  --scope cardigan_seq_tb/dut --out $@

# The modes' bench runs core_clk at the grade's period from constraints/grades.txt,
# passed as +period_ns like the workload's; the test modes run on the tester clock alone.
# windows in ps (start, length, end): idle after reset and one register write,
# shift over 400 tester cycles, capture over the one tester cycle of the pulse
power_window_idle = 1000000 2000000 3000000
power_window_shift = 200000 4000000 4200000
power_window_capture = 200000 10000 210000

define power_test_mode
$(POWER_DIR)/$(1)/activity.saif: $(power_inputs) tb/power_modes_tb.sv $(power_open_inputs)
	mkdir -p $$(@D)
	rm -f $$@
	$(call power_poppy,power_modes_tb) -f $(power_sim)/modes.f $(power_open_sources) --top power_modes_tb \
	  -sdf max:power_modes_tb.dut=$(power_sim)/flops.sdf --activity $$@ \
	  --activity-from $(word 1,$(power_window_$(1))) +mode=$(1) +seed=$(POWER_SEED) +period_ns=$(GRADE_PERIOD_NS) \
	  +window_from_ps=$(word 1,$(power_window_$(1))) +window_ps=$(word 2,$(power_window_$(1))) \
	  > $$(@D)/sim.log 2>&1 || (tail -20 $$(@D)/sim.log; rm -f $$@; false)
	grep -qx 'POWER WINDOW $(1) from $(word 1,$(power_window_$(1))) ps to $(word 3,$(power_window_$(1))) ps' $$(@D)/sim.log \
	  || (tail -20 $$(@D)/sim.log; rm -f $$@; false)
	$$(call power_open_held,$$(@D)/sim.log,$$@)
endef

$(foreach mode,idle shift capture,$(eval $(call power_test_mode,$(mode))))

# activity of every pin, then the report of the mode at TT
power_scope_func = cardigan_seq_tb/dut
power_scope_stream = cardigan_seq_tb/dut
power_sdc_func = constraints/func.sdc
power_sdc_stream = constraints/func.sdc
power_sdc_idle = constraints/func.sdc
power_sdc_shift = constraints/shift.sdc
power_sdc_capture = constraints/capture.sdc

define power_report
$(POWER_DIR)/$(1)/pins.saif: $(POWER_DIR)/$(1)/activity.saif $(POWER_NETLIST) scripts/power_modes.py
	rm -f $$@
	python3 scripts/power_modes.py pins --netlist $(POWER_NETLIST) --activity $$< \
	  --scope $(or $(power_scope_$(1)),power_modes_tb/dut) --out $$@

# the mode's report, and the banks' where asked
$(POWER_DIR)/$(1)/power.txt $(if $(power_banks),$(POWER_DIR)/$(1)/banks.txt) &: $(POWER_DIR)/$(1)/pins.saif $(power_spef) \
  $(power_sdc_$(1)) scripts/power_modes.tcl $(if $(power_banks),scripts/power_banks.tcl)
	rm -f $(POWER_DIR)/$(1)/power.txt $(if $(power_banks),$(POWER_DIR)/$(1)/banks.txt)
	POWER_STEP=power POWER_MODE=$(1) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(power_spef) \
	  POWER_SDC=$(power_sdc_$(1)) POWER_SAIF=$$< POWER_SCOPE=$(or $(power_scope_$(1)),power_modes_tb/dut) \
	  POWER_REPORT=$(POWER_DIR)/$(1)/power.txt $(if $(power_banks),POWER_BANKS=$(POWER_DIR)/$(1)/banks.txt) \
	  $(power_sta) $(if $(power_banks),scripts/power_banks.tcl,scripts/power_modes.tcl) > $(POWER_DIR)/$(1)/power.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/$(1)/power.log; rm -f $(POWER_DIR)/$(1)/power.txt $(if $(power_banks),$(POWER_DIR)/$(1)/banks.txt); false)
endef

$(foreach mode,$(power_modes),$(eval $(call power_report,$(mode))))

# The table on spoiled copies of the reports, which must fail on each: the idle
# report missing, the shift report without its figures, and the capture report
# with a figure that is no number. The stream's difference must fail with its
# two counts swapped.
power_bad = $(POWER_DIR)/bad

power-modes-bad: $(power_reports) $(power_stream)/activity.saif
	rm -rf $(power_bad)
	$(foreach mode,func shift capture,mkdir -p $(power_bad)/$(mode) && cp $(POWER_DIR)/$(mode)/power.txt $(power_bad)/$(mode)/;)
	sed -i '/^POWER shift /d' $(power_bad)/shift/power.txt
	sed -i 's/^\(POWER capture total \)[^ ]*/\1n\/a/' $(power_bad)/capture/power.txt
	! python3 scripts/power_modes.py summary --dir $(power_bad) --out $(power_bad)/modes.txt > $(power_bad)/summary.log 2>&1
	cat $(power_bad)/summary.log
	grep -q 'idle: no report' $(power_bad)/summary.log
	grep -q 'shift: no POWER line' $(power_bad)/summary.log
	grep -q 'capture: unparsed line' $(power_bad)/summary.log
	test ! -e $(power_bad)/modes.txt
	! python3 scripts/power_modes.py difference --window $(power_stream)/window.txt --from-saif $(power_stream)/to.saif \
	  --to-saif $(power_stream)/from.saif --logs $(power_stream)/window.log --scope cardigan_seq_tb/dut \
	  --out $(power_bad)/stream.saif > $(power_bad)/difference.log 2>&1
	cat $(power_bad)/difference.log
	grep -q "not the window's" $(power_bad)/difference.log
	test ! -e $(power_bad)/stream.saif
	$(if $(POWER_REFERENCE),$(power_open_bad))

# A level with a reference run: the gates' list must fail on a netlist with one bank gate
# renamed, and the count of held gates on a reference log with one line gone.
define power_open_bad
sed 's/\\g_lane\[0\]\.u_residue\.u_bank_a_gate\.u_icg /\\g_lane[0].u_residue.u_bank_a_gate_moved /' $(POWER_NETLIST) \
	  > $(power_bad)/fifteen_gates.v
	! python3 scripts/power_gates_open.py --netlist $(power_bad)/fifteen_gates.v --out $(power_bad)/fifteen_gates.svh \
	  > $(power_bad)/gates_open.log 2>&1
	cat $(power_bad)/gates_open.log
	grep -q '^power_gates_open: 15 bank clock gates in ' $(power_bad)/gates_open.log
	test ! -e $(power_bad)/fifteen_gates.svh
	sed '0,/^POWER bank gate held open: /{//d}' $(POWER_OPEN_DIR)/idle/sim.log > $(power_bad)/fifteen_held.log
	! { $(call power_open_count,$(power_bad)/fifteen_held.log,$(power_bad)/none); } > $(power_bad)/held.log 2>&1
	cat $(power_bad)/held.log
	grep -q 'not the 16 bank gates held open' $(power_bad)/held.log
endef

.DEFAULT_GOAL := $(power_default_goal)
