# Cardigan-SEQ hand-off views of a routed layout run, written by laypnr

views_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DIR ?= build/layout
LAYOUT_PNR ?= /usr/local/bin/laypnr
VIEWS_DIR ?= build/views
VIEWS_RUN ?= $(shell cat $(LAYOUT_DIR)/final/run.txt 2>/dev/null)
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS TT FF

views_results = $(LAYOUT_DIR)/results/asap7/cardigan_seq/$(VIEWS_RUN)
views_work = $(VIEWS_DIR)/work
views_pnr = FLOW_HOME=$(FLOW_HOME) $(LAYOUT_PNR) -exit -no_init -threads $(VIEWS_THREADS)
views_spefs = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cardigan_seq_$(corner).spef)
views_libs = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cardigan_seq_$(corner).lib)
views_files = $(addprefix $(VIEWS_DIR)/,cardigan_seq.gds cardigan_seq.lef cardigan_seq.v func.sdc shift.sdc) \
  $(views_spefs) $(views_libs)
views_check = python3 scripts/check_views.py --def $(views_results)/6_final.def --run $(VIEWS_RUN) \
  --threads $(VIEWS_THREADS)

.PHONY: views views-check views-check-bad views-run

# every view of the run, then the check (VIEWS_RUN=r16 names another run)
views: $(views_files)
	$(views_check) --views $(VIEWS_DIR) --out $(VIEWS_DIR)/check

# the check alone, on the views as they stand
views-check:
	$(views_check) --views $(VIEWS_DIR) --out $(VIEWS_DIR)/check

# The run's name is kept in a file that changes only with the run, so that a
# new run rebuilds every view and an old one rebuilds none.
views-run:
	@test -n "$(VIEWS_RUN)" || (echo "views: no run named and no $(LAYOUT_DIR)/final/run.txt"; false)
	@test -f $(views_results)/6_final.odb || (echo "views: no routed database in $(views_results)"; false)
	@mkdir -p $(views_work)
	@echo $(VIEWS_RUN) | cmp -s - $(views_work)/run.txt || echo $(VIEWS_RUN) > $(views_work)/run.txt

$(views_work)/run.txt: views-run
	@true

# layout and netlist as routed
$(VIEWS_DIR)/cardigan_seq.gds: $(views_work)/run.txt $(views_results)/6_final.gds
	cp $(views_results)/6_final.gds $@

$(VIEWS_DIR)/cardigan_seq.v: $(views_work)/run.txt $(views_results)/6_final.v
	cp $(views_results)/6_final.v $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cardigan_seq.lef $(views_spefs) &: $(views_work)/run.txt $(views_results)/6_final.odb \
  tools/views_layout.tcl
	VIEWS_ODB=$(views_results)/6_final.odb VIEWS_LEF=$(VIEWS_DIR)/cardigan_seq.lef \
	  VIEWS_SPEF_STEM=$(VIEWS_DIR)/cardigan_seq \
	  $(views_pnr) tools/views_layout.tcl > $(views_work)/layout.log 2>&1 || (tail -20 $(views_work)/layout.log; false)

# The timing model counts a port's driving cell into every arc, the clock
# port's too, so the views are written from the functional constraints
# without set_driving_cell.
$(views_work)/views.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@

# one session for each corner
$(VIEWS_DIR)/cardigan_seq_%.lib: $(VIEWS_DIR)/cardigan_seq_%.spef $(views_work)/views.sdc tools/views_timing.tcl
	VIEWS_CORNER=$* VIEWS_ODB=$(views_results)/6_final.odb VIEWS_SDC=$(views_work)/views.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/cardigan_seq_$*.spef VIEWS_LIB=$@ \
	  $(views_pnr) tools/views_timing.tcl > $(views_work)/timing_$*.log 2>&1 || (tail -20 $(views_work)/timing_$*.log; false)
	grep -E '^(worst slack|arrival)' $(views_work)/timing_$*.log

# The check on spoiled copies, which must fail: the abstract one row taller
# with a pin cut short, a port taken off the typical view, a net taken out of
# the typical parasitics, and the slow view in place of the fast one.
views_bad = $(VIEWS_DIR)/bad
views_cut = python3 -c 'import re, sys; path, pattern = sys.argv[1:]; text = open(path).read(); \
  open(path, "w").write(re.sub(pattern, "\n", text, count=1, flags=re.S))'

views-check-bad: $(views_files)
	rm -rf $(views_bad)
	mkdir -p $(views_bad)
	cp $(views_files) $(views_bad)
	sed -i -e 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;/  SIZE \1 BY 119.07 ;/' \
	  -e '/^  PIN core_clk/,/^  END core_clk/s/RECT  0 /RECT  0.012 /' $(views_bad)/cardigan_seq.lef
	$(views_cut) $(views_bad)/cardigan_seq_TT.lib '\n    pin\("out_valid"\) \{.*?\n    \}\n'
	$(views_cut) $(views_bad)/cardigan_seq_TT.spef '\n\*D_NET .*?\n\*END\n'
	sed 's/cardigan_seq_SS/cardigan_seq_FF/' $(VIEWS_DIR)/cardigan_seq_SS.lib > $(views_bad)/cardigan_seq_FF.lib
	! $(views_check) --views $(views_bad) --out $(views_bad)/check
	grep -x 'CHECK views FAIL.*' $(views_bad)/check/verdict.txt

.DEFAULT_GOAL := $(views_default_goal)
