# ECO 1 power per mode against the level's bounds in eco/power_targets.txt

power_check_default_goal := $(.DEFAULT_GOAL)

POWER_TARGETS = eco/power_targets.txt
power_level = $(if $(ECO),$(ECO_LEVEL),$(GRADE))
power_check = python3 scripts/check_power.py --targets $(POWER_TARGETS)

.PHONY: check-power check-power-bad

# The check reads the table of make power-modes and builds nothing. make -q tells it
# whether the table is older than the layout, the parasitics or the scripts.
check-power:
	status=0; $(MAKE) --no-print-directory -q $(power_table) || status=$$?; \
	  $(power_check) --level $(power_level) --modes $(power_table) --make-status $$status --out $(CHECK_OUT)/power.json

# The check on bad input, each of which must fail with its own message: the level's table
# with idle or the stream just over its bound, without its capture row, with a shift figure
# that is no number, and as make sees it with the DEF taken as new; the grade's table
# without the gates; no table; the grade, which has no bounds; and the level's table with
# one bank's clock power added to idle (any gate held open) or to the stream (a gate of
# the shadow set held open), which each bound must catch.
power_check_bad = $(CHECK_OUT)/power_bad

# one bank's clock power: the bank view's 1.345 pJ on each clock edge, two edges a cycle
power_bank_clock_mw = $(shell awk 'BEGIN {printf "%.3f", 2 * 1.345 / $(GRADE_PERIOD_NS)}')
power_table = $(POWER_DIR)/modes.txt

# case, what the check must say, then the check's options
define power_bad_case
	! $(power_check) $(3) --out $(power_check_bad)/$(1)/power.json > $(power_check_bad)/$(1)/check.log 2>&1
	cat $(power_check_bad)/$(1)/check.log
	grep -q '$(2)' $(power_check_bad)/$(1)/check.log
	grep -q '^CHECK power FAIL ' $(power_check_bad)/$(1)/check.log
	grep -q '"verdict": "FAIL"' $(power_check_bad)/$(1)/power.json
endef

check-power-bad:
	$(if $(ECO),,$(error check-power-bad needs ECO=eco1: only the ECO levels have bounds))
	test -f $(power_table) || { echo "check-power-bad: no $(power_table) (make ECO=eco1 power-modes)"; exit 1; }
	rm -rf $(power_check_bad)
	mkdir -p $(foreach case,over missing unparsed stale ungated absent level stream_over open_gate_idle open_gate_stream,$(power_check_bad)/$(case))
	bound=$$(awk '$$1 == "$(power_level)" && $$2 == "idle" {print $$3}' $(POWER_TARGETS)); test -n "$$bound"; \
	  awk -v bound=$$bound '$$1 == "idle" {over = bound + 0.01; $$2 = sprintf("%.2f", $$2 + over - $$8); \
	    $$8 = sprintf("%.2f", over)} {print}' $(power_table) > $(power_check_bad)/over/modes.txt
	sed '/^capture /d' $(power_table) > $(power_check_bad)/missing/modes.txt
	sed 's/^\(shift \+[^ ]\+ \+[^ ]\+ \+[^ ]\+ \+[^ ]\+ \+\)[^ ]\+/\1n\/a/' $(power_table) > $(power_check_bad)/unparsed/modes.txt
	bound=$$(awk '$$1 == "$(power_level)" && $$2 == "stream" {print $$3}' $(POWER_TARGETS)); test -n "$$bound"; \
	  awk -v bound=$$bound '$$1 == "stream" {over = bound + 0.01; $$2 = sprintf("%.2f", $$2 + over - $$8); \
	    $$8 = sprintf("%.2f", over)} {print}' $(power_table) > $(power_check_bad)/stream_over/modes.txt
	$(foreach mode,idle stream,awk -v bank=$(power_bank_clock_mw) '$$1 == "$(mode)" {$$2 = sprintf("%.2f", $$2 + bank); \
	  $$8 = sprintf("%.2f", $$8 + bank)} {print}' $(power_table) > $(power_check_bad)/open_gate_$(mode)/modes.txt;)
	$(call power_bad_case,over,^check_power: idle: .* over its bound,--level $(power_level) --modes $(power_check_bad)/over/modes.txt)
	$(call power_bad_case,stream_over,^check_power: stream: .* over its bound,--level $(power_level) --modes $(power_check_bad)/stream_over/modes.txt)
	$(call power_bad_case,open_gate_idle,^check_power: idle: .* over its bound,--level $(power_level) --modes $(power_check_bad)/open_gate_idle/modes.txt)
	$(call power_bad_case,open_gate_stream,^check_power: stream: .* over its bound,--level $(power_level) --modes $(power_check_bad)/open_gate_stream/modes.txt)
	$(call power_bad_case,missing,^check_power: capture: no row,--level $(power_level) --modes $(power_check_bad)/missing/modes.txt)
	$(call power_bad_case,unparsed,^check_power: unparsed line .*: shift ,--level $(power_level) --modes $(power_check_bad)/unparsed/modes.txt)
	status=0; $(MAKE) --no-print-directory -q -W $(POWER_DEF) $(power_table) || status=$$?; \
	  ! $(power_check) --level $(power_level) --modes $(power_table) --make-status $$status \
	  --out $(power_check_bad)/stale/power.json > $(power_check_bad)/stale/check.log 2>&1
	cat $(power_check_bad)/stale/check.log
	grep -q '^check_power: .* is older than its inputs' $(power_check_bad)/stale/check.log
	grep -q '"verdict": "FAIL"' $(power_check_bad)/stale/power.json
	$(call power_bad_case,ungated,^check_power: idle: .* over its bound,--level $(power_level) --modes $(GRADE_BUILD)/power/modes.txt)
	$(call power_bad_case,absent,cannot read the power table,--level $(power_level) --modes $(power_check_bad)/absent/modes.txt)
	$(call power_bad_case,level,has no bounds,--level $(GRADE) --modes $(power_table))

.DEFAULT_GOAL := $(power_check_default_goal)
