# Power per mode against the level's bounds in eco/power_targets.txt

power_check_default_goal := $(.DEFAULT_GOAL)

POWER_TARGETS = eco/power_targets.txt
power_level = $(if $(ECO),$(ECO_LEVEL),$(GRADE))
power_check = python3 scripts/check_power.py --targets $(POWER_TARGETS)

.PHONY: check-power check-power-bad power-bounds drop-reference drop-reference-bad

# A level with a reference run (tools/power.mk) takes its bounds by ECO 1's rule from that run,
# and none above the ECO level's at the same period; revision B none above the derivative's.
POWER_BOUNDS_CAP = $(if $(GRADE_COMPACT_B),cardigan_seq_compact,cardigan_seq_eco1)
POWER_MARGIN_MW = 1.4
POWER_BOUNDS_RECORD = $(LEVEL_BUILD)/power_bounds.txt
power_bounds = python3 scripts/power_bounds.py --level $(power_level) --gated $(POWER_DIR) \
  --reference $(POWER_OPEN_DIR) --cap-level $(POWER_BOUNDS_CAP) --period-ns $(GRADE_PERIOD_NS) \
  --margin-mw $(POWER_MARGIN_MW)
power_open_table = $(POWER_OPEN_DIR)/modes.txt
power_open_make = $(MAKE) --no-print-directory POWER_DIR=$(POWER_OPEN_DIR) POWER_GATES=open POWER_REFERENCE=

# level's block of POWER_TARGETS
power-bounds:
	$(if $(POWER_REFERENCE),,$(error power-bounds is for a level with a reference run (POWER_REFERENCE)))
	$(power_bounds) --targets $(POWER_TARGETS) --record $(POWER_BOUNDS_RECORD) write

# The check reads the table of make power-modes and builds nothing. make -q tells it
# whether the table is older than the layout, the parasitics or the scripts. A level with
# a reference run first holds its committed bounds to those that both tables give now.
check-power:
	$(if $(POWER_REFERENCE),status=0; $(MAKE) --no-print-directory -q $(power_table) || status=$$?; \
	  $(power_open_make) -q $(power_open_table) || status=$$?; \
	  $(power_bounds) --targets $(POWER_TARGETS) --make-status $$status check)
	status=0; $(MAKE) --no-print-directory -q $(power_table) || status=$$?; \
	  $(power_check) --level $(power_level) --modes $(power_table) --make-status $$status --out $(CHECK_OUT)/power.json

# The check on bad input, each of which must fail with its own message: the level's table
# with idle or the stream just over its bound, without its capture row, with a shift figure
# that is no number, and as make sees it with the DEF taken as new; the grade's table
# without the gates; no table; the grade, which has no bounds; and the level's table with
# one bank's clock power added to idle (any gate held open) or to the stream (a gate of
# the shadow set held open), which each bound must catch. A level with a reference run
# adds each bank's measured clock power in turn, takes its reference as the table without
# gates, and holds its bounds check to a bound moved by 10 uW and to a missing block.
power_check_bad = $(CHECK_OUT)/power_bad
power_ungated_table = $(if $(POWER_REFERENCE),$(power_open_table),$(if $(filter eco2,$(ECO)),$(GRADE_BUILD)/power_open/modes.txt,$(GRADE_BUILD)/power/modes.txt))
power_unbounded_level = $(if $(filter $(GRADE),$(power_level)),cardigan_seq,$(GRADE))
power_bad_cases = over missing unparsed stale ungated absent level stream_over \
  $(if $(POWER_REFERENCE),bounds_moved bounds_missing,open_gate_idle open_gate_stream)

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
	$(if $(or $(ECO),$(POWER_REFERENCE)),,$(error check-power-bad needs ECO=eco1: only the ECO levels have bounds))
	test -f $(power_table) || { echo "check-power-bad: no $(power_table) (make ECO=eco1 power-modes)"; exit 1; }
	rm -rf $(power_check_bad)
	mkdir -p $(foreach case,$(power_bad_cases),$(power_check_bad)/$(case))
	bound=$$(awk '$$1 == "$(power_level)" && $$2 == "idle" {print $$3}' $(POWER_TARGETS)); test -n "$$bound"; \
	  awk -v bound=$$bound '$$1 == "idle" {over = bound + 0.01; $$2 = sprintf("%.2f", $$2 + over - $$8); \
	    $$8 = sprintf("%.2f", over)} {print}' $(power_table) > $(power_check_bad)/over/modes.txt
	sed '/^capture /d' $(power_table) > $(power_check_bad)/missing/modes.txt
	sed 's/^\(shift \+[^ ]\+ \+[^ ]\+ \+[^ ]\+ \+[^ ]\+ \+\)[^ ]\+/\1n\/a/' $(power_table) > $(power_check_bad)/unparsed/modes.txt
	bound=$$(awk '$$1 == "$(power_level)" && $$2 == "stream" {print $$3}' $(POWER_TARGETS)); test -n "$$bound"; \
	  awk -v bound=$$bound '$$1 == "stream" {over = bound + 0.01; $$2 = sprintf("%.2f", $$2 + over - $$8); \
	    $$8 = sprintf("%.2f", over)} {print}' $(power_table) > $(power_check_bad)/stream_over/modes.txt
	$(if $(POWER_REFERENCE),,$(foreach mode,idle stream,awk -v bank=$(power_bank_clock_mw) '$$1 == "$(mode)" {$$2 = sprintf("%.2f", $$2 + bank); \
	  $$8 = sprintf("%.2f", $$8 + bank)} {print}' $(power_table) > $(power_check_bad)/open_gate_$(mode)/modes.txt;))
	$(call power_bad_case,over,^check_power: idle: .* over its bound,--level $(power_level) --modes $(power_check_bad)/over/modes.txt)
	$(call power_bad_case,stream_over,^check_power: stream: .* over its bound,--level $(power_level) --modes $(power_check_bad)/stream_over/modes.txt)
	$(if $(POWER_REFERENCE),$(power_open_gate_cases),$(power_open_gate_view_cases))
	$(call power_bad_case,missing,^check_power: capture: no row,--level $(power_level) --modes $(power_check_bad)/missing/modes.txt)
	$(call power_bad_case,unparsed,^check_power: unparsed line .*: shift ,--level $(power_level) --modes $(power_check_bad)/unparsed/modes.txt)
	status=0; $(MAKE) --no-print-directory -q -W $(POWER_DEF) $(power_table) || status=$$?; \
	  ! $(power_check) --level $(power_level) --modes $(power_table) --make-status $$status \
	  --out $(power_check_bad)/stale/power.json > $(power_check_bad)/stale/check.log 2>&1
	cat $(power_check_bad)/stale/check.log
	grep -q '^check_power: .* is older than its inputs' $(power_check_bad)/stale/check.log
	grep -q '"verdict": "FAIL"' $(power_check_bad)/stale/power.json
	$(call power_bad_case,ungated,^check_power: idle: .* over its bound,--level $(power_level) --modes $(power_ungated_table))
	$(call power_bad_case,absent,cannot read the power table,--level $(power_level) --modes $(power_check_bad)/absent/modes.txt)
	$(call power_bad_case,level,has no bounds,--level $(power_unbounded_level) --modes $(power_table))
	$(if $(POWER_REFERENCE),$(power_bounds_bad_cases))

# one open gate, from the bank view
define power_open_gate_view_cases
$(call power_bad_case,open_gate_idle,^check_power: idle: .* over its bound,--level $(power_level) --modes $(power_check_bad)/open_gate_idle/modes.txt)
	$(call power_bad_case,open_gate_stream,^check_power: stream: .* over its bound,--level $(power_level) --modes $(power_check_bad)/open_gate_stream/modes.txt)
endef

# each open gate, from its bank's measured clock power
define power_open_gate_cases
$(power_bounds) --targets $(POWER_TARGETS) --out $(power_check_bad) open-gates
	cases=0; for table in $(power_check_bad)/open_gate_*/modes.txt; do \
	  folder=$$(dirname $$table); mode=$$(basename $$folder | cut -d_ -f3); \
	  ! $(power_check) --level $(power_level) --modes $$table --out $$folder/power.json > $$folder/check.log 2>&1 \
	    || { cat $$folder/check.log; exit 1; }; \
	  grep -q "^check_power: $$mode: .* over its bound" $$folder/check.log || { cat $$folder/check.log; exit 1; }; \
	  grep -q '"verdict": "FAIL"' $$folder/power.json || exit 1; \
	  echo "$$(basename $$folder): $$(grep "^check_power: $$mode: " $$folder/check.log)"; cases=$$((cases + 1)); \
	done; test $$cases -eq 24
endef

# committed bounds moved and missing
define power_bounds_bad_cases
bound=$$(awk '$$1 == "$(power_level)" && $$2 == "idle" {print $$3}' $(POWER_TARGETS)); test -n "$$bound"; \
	  moved=$$(awk -v bound=$$bound 'BEGIN {printf "%g", bound + 0.01}'); \
	  sed -E "/^$(power_level) +idle /s/ $$bound\$$/ $$moved/" $(POWER_TARGETS) > $(power_check_bad)/bounds_moved/power_targets.txt
	! cmp -s $(POWER_TARGETS) $(power_check_bad)/bounds_moved/power_targets.txt
	sed '/^# $(power_level): /,$$d' $(POWER_TARGETS) > $(power_check_bad)/bounds_missing/power_targets.txt
	$(foreach case,moved missing,! $(power_bounds) --targets $(power_check_bad)/bounds_$(case)/power_targets.txt --make-status 0 check \
	  > $(power_check_bad)/bounds_$(case)/check.log 2>&1 || { cat $(power_check_bad)/bounds_$(case)/check.log; exit 1; }; \
	  cat $(power_check_bad)/bounds_$(case)/check.log;)
	grep -q "where the rule gives '$(power_level) \+idle" $(power_check_bad)/bounds_moved/check.log
	grep -q "holds no block of $(power_level)" $(power_check_bad)/bounds_missing/check.log
	grep -q '^BOUNDS FAIL ' $(power_check_bad)/bounds_moved/check.log
	grep -q '^BOUNDS FAIL ' $(power_check_bad)/bounds_missing/check.log
endef

# Static drop with the 16 bank gates held open: sign-off's power and ir checks on the level's
# configuration as it stands, with the gate cells modelled open through sim.models.
DROP_REFERENCE_OUT ?= build/signoff/$(power_level)_gates_open
DROP_REFERENCE_LEVEL_RUN ?= build/signoff/$(power_level)
DROP_REFERENCE_JOBS ?= 4
drop_reference_config = $(LEVEL_BUILD)/drop_reference/$(power_level)_gates_open.toml
drop_reference_table = python3 scripts/drop_reference.py --level $(power_level)

drop_reference_report = $(DROP_REFERENCE_OUT)/report.json

drop-reference: $(drop_reference_report)
	$(drop_reference_table) --level-run $(DROP_REFERENCE_LEVEL_RUN) --reference-run $(DROP_REFERENCE_OUT) \
	  --out $(CHECK_OUT)/drop_reference.txt

$(drop_reference_report): $(POWER_DEF) $(POWER_NETLIST) scripts/drop_gates_open_cells.sv $(GRADE_SIGNOFF)
	$(if $(POWER_REFERENCE),,$(error drop-reference is for a level with a reference run (POWER_REFERENCE)))
	mkdir -p $(dir $(drop_reference_config))
	printf '%s\n' '# $(power_level) with its 16 bank gates held open, written by make drop-reference' \
	  'include = "$(GRADE_SIGNOFF)"' '' '[sim]' 'models = ["scripts/drop_gates_open_cells.sv"]' > $(drop_reference_config)
	status=0; signoff run $(drop_reference_config) --only power,ir -j $(DROP_REFERENCE_JOBS) \
	  --out $(DROP_REFERENCE_OUT) || status=$$?; test $$status -le 1 || { rm -f $@; exit 1; }

# The table on spoiled copies of the reference run, each of which must fail: without its ir
# check, with one gate fewer held open, and of another layout.
drop_reference_bad = $(CHECK_OUT)/drop_reference_bad

drop-reference-bad:
	test -f $(DROP_REFERENCE_OUT)/report.json || { echo "drop-reference-bad: no $(DROP_REFERENCE_OUT) (make drop-reference)"; exit 1; }
	rm -rf $(drop_reference_bad)
	for case in no_ir fifteen layout; do \
	  mkdir -p $(drop_reference_bad)/$$case/activity && \
	  cp $(DROP_REFERENCE_OUT)/report.json $(drop_reference_bad)/$$case/ && \
	  cp $(DROP_REFERENCE_OUT)/activity/run.log $(drop_reference_bad)/$$case/activity/ || exit 1; \
	done
	sed -i 's/"ir": {/"ir_gone": {/' $(drop_reference_bad)/no_ir/report.json
	sed -i '0,/^POWER bank gate held open: .*u_bank_a_gate/{//d}' $(drop_reference_bad)/fifteen/activity/run.log
	sed -i -E 's/("[^"]*\.def": ")[0-9a-f]/\1x/' $(drop_reference_bad)/layout/report.json
	for case in no_ir fifteen layout; do \
	  ! $(drop_reference_table) --level-run $(DROP_REFERENCE_LEVEL_RUN) --reference-run $(drop_reference_bad)/$$case \
	    --out $(drop_reference_bad)/$$case/drop_reference.txt > $(drop_reference_bad)/$$case/table.log 2>&1 || exit 1; \
	  cat $(drop_reference_bad)/$$case/table.log; test ! -e $(drop_reference_bad)/$$case/drop_reference.txt || exit 1; \
	done
	grep -q 'has no ir check' $(drop_reference_bad)/no_ir/table.log
	grep -q 'held 15 of the 16 bank gates open' $(drop_reference_bad)/fifteen/table.log
	grep -q 'judged different layouts' $(drop_reference_bad)/layout/table.log

.DEFAULT_GOAL := $(power_check_default_goal)
