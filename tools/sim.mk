# Four-state reset check on the register-transfer level, run by the simulator Poppy

sim_default_goal := $(.DEFAULT_GOAL)

XCHECK_DIR ?= build/xcheck

.PHONY: xcheck xcheck-bad

# The files are the design's, the macro and clock-gate models, then the check's bench.
$(XCHECK_DIR)/files.f: design.json
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	ls models/*.sv >> $@
	echo tb/xcheck_tb.sv >> $@

xcheck: $(XCHECK_DIR)/files.f
	poppy sim -f $< --top xcheck_tb --seed 1 > $(XCHECK_DIR)/xcheck.log 2>&1 || (tail -20 $(XCHECK_DIR)/xcheck.log; false)
	tail -1 $(XCHECK_DIR)/xcheck.log | grep -qx 'XCHECK PASS' || (tail -20 $(XCHECK_DIR)/xcheck.log; false)
	tail -1 $(XCHECK_DIR)/xcheck.log

# Demonstration that the check fails: coefficient banks left unloaded stay unknown.
xcheck-bad: $(XCHECK_DIR)/files.f
	! poppy sim -f $< --top xcheck_tb --seed 1 +skip_load > $(XCHECK_DIR)/xcheck_bad.log 2>&1
	grep 'XCHECK FAIL' $(XCHECK_DIR)/xcheck_bad.log

# Clock gates against the activity of their units, with the shadow set held
# during coefficient accesses. GATES_SOURCE names the folder whose rtl/ is
# simulated, so that a patched copy can stand in for the design.
GATES_DIR ?= build/gates
GATES_SOURCE ?= .
GATE_FAULTS = gate_lane2_test_enable gate_register_bank_open coef_access_no_swap_wait

.PHONY: check-gates check-gates-bad FORCE

check-gates:
	mkdir -p $(GATES_DIR)
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' $(GATES_SOURCE) > $(GATES_DIR)/files.f
	ls models/*.sv >> $(GATES_DIR)/files.f
	echo tb/clock_gate_tb.sv >> $(GATES_DIR)/files.f
	timeout 120 poppy sim -f $(GATES_DIR)/files.f --top clock_gate_tb --seed 1 > $(GATES_DIR)/gates.log 2>&1 || (tail -20 $(GATES_DIR)/gates.log; false)
	tail -1 $(GATES_DIR)/gates.log | grep -qx 'GATE CHECK PASS' || (tail -20 $(GATES_DIR)/gates.log; false)
	tail -2 $(GATES_DIR)/gates.log

# Demonstration that the check fails: each patch of tests/faults on a copy of rtl/.
check-gates-bad: $(GATE_FAULTS:%=$(GATES_DIR)/%/verdict)

$(GATES_DIR)/%/verdict: tests/faults/%.patch FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 -s -d $(@D) < $<
	! $(MAKE) --no-print-directory check-gates GATES_DIR=$(@D) GATES_SOURCE=$(@D) > $(@D)/make.log 2>&1
	grep -m 3 -e 'GATE CHECK ERROR' $(@D)/gates.log
	grep -x 'GATE CHECK FAIL' $(@D)/gates.log > $@

.DEFAULT_GOAL := $(sim_default_goal)
