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

.DEFAULT_GOAL := $(sim_default_goal)
