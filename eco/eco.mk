# ECO 1: coefficient bank clock gates on either speed grade's signed-off layout
#
# rtl/ stays frozen. make eco-rtl copies it to build/eco1/rtl and applies
# eco/coef_bank_gates.patch there. ECO=eco1 takes the other targets to the ECO level of
# the grade that GRADE names (cardigan_seq_eco1 or cardigan_seq_1200_eco1): the bench,
# synthesis and the own checks read the patched copy, and the layout targets the ECO's
# layout run, which starts from the grade's signed-off routed database.
#
#   make eco-rtl                     the patched copy of rtl/
#   make ECO=eco1 eco-design         the ECO level's design description (eco-design-update commits it)
#   make ECO=eco1 layout-gates       the ECO stage on the grade's routed database, then the final stage
#
# Included after flow/grade.mk and before the tools' includes, whose folders it sets.

ECO ?=
ECO_PATCH = eco/coef_bank_gates.patch
ECO_RTL_DIR = build/eco1/rtl

.PHONY: eco-rtl eco-design eco-design-file eco-design-update

# The copy is written afresh and replaces the old one only where a file's content changed.
eco-rtl:
	rm -rf build/eco1/patching
	mkdir -p build/eco1/patching $(ECO_RTL_DIR)
	cp -r rtl build/eco1/patching/rtl
	patch -p1 -s --no-backup-if-mismatch -d build/eco1/patching < $(ECO_PATCH)
	! find build/eco1/patching -name '*.rej' -o -name '*.orig' | grep .
	for file in build/eco1/patching/rtl/*; do \
	  cmp -s $$file $(ECO_RTL_DIR)/$$(basename $$file) || cp $$file $(ECO_RTL_DIR)/; \
	done
	for file in $(ECO_RTL_DIR)/*; do \
	  test -e build/eco1/patching/rtl/$$(basename $$file) || rm $$file; \
	done
	rm -rf build/eco1/patching
	diff -q rtl $(ECO_RTL_DIR) | sed 's/^/eco-rtl: /'

# the build folder of the level: the grade's, or its ECO's
LEVEL_BUILD = $(if $(ECO),$(ECO_BUILD),$(GRADE_BUILD))

# The compact derivative's design is the patched copy too, so the checks of the RTL read it
# as they do on an ECO level. They and the equivalence of the placed netlist write into the
# derivative's own folder.
LEVEL_PATCHED = $(if $(ECO)$(GRADE_COMPACT),1)
ifeq ($(GRADE_COMPACT),1)
GATES_DIR = $(GRADE_BUILD)/gates
GATES_SOURCE = build/eco1
XCHECK_DIR = $(GRADE_BUILD)/xcheck
EQUIV_PLACED_DIR = $(GRADE_BUILD)/equiv_placed
endif

ifneq ($(ECO),)
ifneq ($(ECO),eco1)
$(error ECO=$(ECO): the only ECO is eco1)
endif
ifeq ($(GRADE_COMPACT),1)
$(error ECO=eco1: the compact derivative carries ECO 1's function in its own design already)
endif
ECO_LEVEL = $(GRADE)_eco1
ECO_BUILD = $(GRADE_BUILD)/eco1
ECO_BASE_RUN = $(if $(GRADE_TAG),$(GRADE_TAG),signoff)
ECO_BASE_FINAL = $(GRADE_BUILD)/layout/final

GRADE_DESIGN := designs/$(ECO_LEVEL).json
GRADE_SIGNOFF := signoff/$(ECO_LEVEL).toml
GRADE_SUFFIX := $(GRADE_SUFFIX)_eco1
SYNTH_DIR = $(ECO_BUILD)/synth
SYNTH_DESIGN = $(GRADE_DESIGN)
export SYNTH_DESIGN
LAYOUT_RUN = $(ECO_BASE_RUN)_eco1
LAYOUT_FINAL_DIR = $(ECO_BUILD)/layout/final
POWER_DIR = $(ECO_BUILD)/power
POWER_NETLIST = $(LAYOUT_FINAL_DIR)/cardigan_seq.v
POWER_DEF = $(LAYOUT_FINAL_DIR)/cardigan_seq.def
GATES_DIR = $(ECO_BUILD)/gates
GATES_SOURCE = build/eco1
XCHECK_DIR = $(ECO_BUILD)/xcheck
VIEWS_DIR = $(ECO_BUILD)/views
VIEWS_RUN = $(LAYOUT_RUN)
VIEWS_COMMITTED = views/$(ECO_LEVEL)
endif

eco-design-file:
	$(if $(ECO),,$(error the ECO design description needs ECO=eco1))
	mkdir -p $(ECO_BUILD)
	python3 scripts/grade_design.py --grade $(GRADE) --rtl-dir $(ECO_RTL_DIR) --out $(ECO_BUILD)/design.json

# the committed description must be the one written from design.json and the grade's period
eco-design: eco-design-file
	diff $(GRADE_DESIGN) $(ECO_BUILD)/design.json

eco-design-update: eco-design-file
	cp $(ECO_BUILD)/design.json $(GRADE_DESIGN)
