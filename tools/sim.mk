# Four-state reset check on the register-transfer level, run by the simulator Poppy

sim_default_goal := $(.DEFAULT_GOAL)

XCHECK_DIR ?= build/xcheck

.PHONY: xcheck xcheck-bad

# The files are the level's design's (the patched copy on an ECO level and on the compact
# derivative), the macro and clock-gate models, then the check's bench.
$(XCHECK_DIR)/files.f: $(GRADE_DESIGN) FORCE
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN) > $@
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
# simulated, so that a patched copy can stand in for the design. On an ECO
# level and on the compact derivative each of the 16 coefficient banks has a
# gate of its own, and the bench fails unless it finds exactly that many.
GATES_DIR ?= build/gates
GATES_SOURCE ?= .
GATES_BANK_GATES = $(if $(LEVEL_PATCHED),16,0)

# the level's patched copy and the ECO patches that make it, in order
LEVEL_RTL_DIR = $(LEVEL_DESIGN_RTL)
LEVEL_PATCHES = $(ECO_PATCH) $(if $(LEVEL_ECO2),$(ECO2_PATCH))

GATE_FAULTS = gate_lane2_test_enable gate_register_bank_open coef_access_no_swap_wait
GATE_BANK_FAULTS = bank_gate_enable_high bank_gate_crossed

.PHONY: check-gates check-gates-bad FORCE

check-gates:
	mkdir -p $(GATES_DIR)
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' $(GATES_SOURCE) > $(GATES_DIR)/files.f
	ls models/*.sv >> $(GATES_DIR)/files.f
	echo tb/clock_gate_tb.sv >> $(GATES_DIR)/files.f
	timeout 120 poppy sim -f $(GATES_DIR)/files.f --top clock_gate_tb --seed 1 +bank_gates=$(GATES_BANK_GATES) > $(GATES_DIR)/gates.log 2>&1 || (tail -20 $(GATES_DIR)/gates.log; false)
	tail -1 $(GATES_DIR)/gates.log | grep -qx 'GATE CHECK PASS' || (tail -20 $(GATES_DIR)/gates.log; false)
	tail -2 $(GATES_DIR)/gates.log

# Demonstration that the check fails: each patch of tests/faults on a copy of the
# level's rtl/ (the patched copy on an ECO level and on the compact derivative).
# These levels also take each bank gate fault, which changes a scratch copy of ECO 1's
# patch, and one of the errors must name a bank gate. On ECO 2 its own patch then goes
# on top, as make eco2-rtl does.
check-gates-bad: $(GATE_FAULTS:%=$(GATES_DIR)/%/verdict) $(if $(LEVEL_PATCHED),$(GATE_BANK_FAULTS:%=$(GATES_DIR)/%/verdict))

$(GATES_DIR)/%/verdict: tests/faults/%.patch FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(GATES_SOURCE)/rtl $(@D)/rtl
	patch -p1 -s -d $(@D) < $<
	! $(MAKE) --no-print-directory check-gates GATES_DIR=$(@D) GATES_SOURCE=$(@D) > $(@D)/make.log 2>&1
	grep -m 3 -e 'GATE CHECK ERROR' $(@D)/gates.log
	grep -x 'GATE CHECK FAIL' $(@D)/gates.log > $@

$(GATE_BANK_FAULTS:%=$(GATES_DIR)/%/verdict): $(GATES_DIR)/%/verdict: tests/faults/%.patch FORCE
	$(if $(LEVEL_PATCHED),,$(error the bank gate faults of check-gates-bad need ECO=eco1 or a level in the compact outline: they change the ECO's patch))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r eco $(@D)/eco
	patch -p1 -s --no-backup-if-mismatch -d $(@D) < $<
	cp -r rtl $(@D)/rtl
	for file in $(LEVEL_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D) < $(@D)/$$file || exit 1; done
	! $(MAKE) --no-print-directory check-gates GATES_DIR=$(@D) GATES_SOURCE=$(@D) > $(@D)/make.log 2>&1
	grep -m 3 -E 'GATE CHECK ERROR .*\.u_bank_[ab]_gate\.' $(@D)/gates.log
	grep -x 'GATE CHECK FAIL' $(@D)/gates.log > $@

# ECO 1: every coefficient bank clocked in exactly the cycles in which its chip enable is
# high (tb/bank_gate_tb.sv), on the level's design files at the grade's core period. With
# ECO=eco1 and on the compact derivative these are the patched copy in build/eco1/rtl (make
# eco-rtl writes it), with ECO=eco2 ECO 2's copy in build/eco2/rtl (make eco2-rtl); on a
# grade they are the frozen rtl/, where every bank is clocked in every cycle and the check
# fails. BANK_GATES_SOURCE names the folder that holds the files, so that a patched copy
# can stand in for the design. The run takes the level's bench setting (+eco2=1 on ECO 2),
# which sets the identifier that the bench expects, and every level must end in BENCH PASS.
BANK_GATES_DIR ?= $(LEVEL_BUILD)/bank_gates
BANK_GATES_SOURCE ?= .
BANK_GATE_FAULTS = bank_gate_enable_high bank_gate_enable_late bank_gate_crossed

.PHONY: check-bank-gates check-bank-gates-bad check-bank-gates-id-bad

bank_gates_log = $(BANK_GATES_DIR)/bank_gates.log
bank_gates_show = (grep -m 10 'BANK GATE ERROR' $(bank_gates_log); grep -m 4 'BANK GATE DIAGNOSIS' $(bank_gates_log); \
  tail -3 $(bank_gates_log); false)

check-bank-gates:
	mkdir -p $(BANK_GATES_DIR)
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN) $(BANK_GATES_SOURCE) > $(BANK_GATES_DIR)/files.f
	for file in $$(cat $(BANK_GATES_DIR)/files.f); do test -f $$file || { echo "check-bank-gates: $$file is missing (make $(LEVEL_COPY_TARGET)?)"; exit 1; }; done
	ls models/*.sv >> $(BANK_GATES_DIR)/files.f
	echo tb/bank_gate_tb.sv >> $(BANK_GATES_DIR)/files.f
	timeout 300 poppy sim -f $(BANK_GATES_DIR)/files.f --top bank_gate_tb --seed 1 +period_ns=$(GRADE_PERIOD_NS) \
	  $(ECO_BENCH_SETTING) > $(bank_gates_log) 2>&1 || $(bank_gates_show)
	tail -1 $(bank_gates_log) | grep -qx 'BENCH PASS' || $(bank_gates_show)
	grep 'root edges judged' $(bank_gates_log)
	tail -1 $(bank_gates_log)

# Demonstration that the check fails: each fault patch of tests/faults changes a scratch
# copy of ECO 1's patch, which is applied to a copy of rtl/ there, with ECO 2's on top on
# that level.
check-bank-gates-bad: $(BANK_GATE_FAULTS:%=$(BANK_GATES_DIR)/%/verdict)

$(BANK_GATES_DIR)/%/verdict: tests/faults/%.patch FORCE
	$(if $(LEVEL_PATCHED),,$(error check-bank-gates-bad needs ECO=eco1 or a level in the compact outline: its faults change the ECO's patch))
	rm -rf $(@D)
	mkdir -p $(@D)/patching $(@D)/$(LEVEL_RTL_DIR)
	cp -r eco $(@D)/eco
	patch -p1 -s --no-backup-if-mismatch -d $(@D) < $<
	cp -r rtl $(@D)/patching/rtl
	for file in $(LEVEL_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D)/patching < $(@D)/$$file || exit 1; done
	cp $(@D)/patching/rtl/* $(@D)/$(LEVEL_RTL_DIR)/
	! $(MAKE) --no-print-directory check-bank-gates BANK_GATES_DIR=$(@D) BANK_GATES_SOURCE=$(@D) > $(@D)/make.log 2>&1
	grep -m 3 'BANK GATE ERROR' $(@D)/bank_gates.log
	grep -m 1 'BANK GATE DIAGNOSIS' $(@D)/bank_gates.log
	grep -x 'BENCH FAIL' $(@D)/bank_gates.log > $@

# Demonstration that the identifier is checked: the level's copy run with the bench
# setting turned over (+eco2=1 on an ECO 1 level or the derivative, none on ECO 2) must
# fail, and its first error must be the identifier read.
BANK_GATES_ID_DIR = $(BANK_GATES_DIR)/id_bad

check-bank-gates-id-bad:
	$(if $(LEVEL_PATCHED),,$(error check-bank-gates-id-bad needs ECO=eco1 or a level in the compact outline: a grade's banks fail the bench first))
	rm -rf $(BANK_GATES_ID_DIR)
	mkdir -p $(BANK_GATES_ID_DIR)
	! $(MAKE) --no-print-directory check-bank-gates BANK_GATES_DIR=$(BANK_GATES_ID_DIR) \
	  ECO_BENCH_SETTING=$(if $(ECO_BENCH_SETTING),,+eco2=1) > $(BANK_GATES_ID_DIR)/make.log 2>&1
	grep -m 1 'BANK GATE ERROR' $(BANK_GATES_ID_DIR)/bank_gates.log | grep -E 'BANK GATE ERROR @[0-9.]+ns ID reads [0-9a-f]{8}'
	grep -x 'BENCH FAIL' $(BANK_GATES_ID_DIR)/bank_gates.log

.DEFAULT_GOAL := $(sim_default_goal)
