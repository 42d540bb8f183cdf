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
# ECO 2, metal-only on the compact derivative: make eco2-rtl applies eco/output_clamp.patch
# on top of ECO 1's patched copy, in build/eco2/rtl. GRADE=cardigan_seq_compact ECO=eco2
# takes the targets to the level cardigan_seq_compact_eco2, in build/compact/eco2, whose
# layout starts from the derivative's signed-off routed database (layout run compact).
#
# Included after flow/grade.mk and before the tools' includes, whose folders it sets.

ECO ?=
ECO_PATCH = eco/coef_bank_gates.patch
ECO_RTL_DIR = build/eco1/rtl

.PHONY: eco-rtl eco2-rtl eco-design eco-design-file eco-design-update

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

# ECO 2's copy: ECO 1's patched copy with the output clamp and the metal revision on top
ECO2_PATCH = eco/output_clamp.patch
ECO2_RTL_DIR = build/eco2/rtl
eco2-rtl: eco-rtl
	rm -rf build/eco2/patching
	mkdir -p build/eco2/patching $(ECO2_RTL_DIR)
	cp -r $(ECO_RTL_DIR) build/eco2/patching/rtl
	patch -p1 -s --no-backup-if-mismatch -d build/eco2/patching < $(ECO2_PATCH)
	! find build/eco2/patching -name '*.rej' -o -name '*.orig' | grep .
	for file in build/eco2/patching/rtl/*; do \
	  cmp -s $$file $(ECO2_RTL_DIR)/$$(basename $$file) || cp $$file $(ECO2_RTL_DIR)/; \
	done
	for file in $(ECO2_RTL_DIR)/*; do \
	  test -e build/eco2/patching/rtl/$$(basename $$file) || rm $$file; \
	done
	rm -rf build/eco2/patching
	diff -q $(ECO_RTL_DIR) $(ECO2_RTL_DIR) | sed 's/^/eco2-rtl: /'

# the build folder of the level: the grade's, or its ECO's
LEVEL_BUILD = $(if $(ECO),$(ECO_BUILD),$(GRADE_BUILD))

# The compact derivative's design is the patched copy too, so the checks of the RTL read it
# as they do on an ECO level. They and the equivalence of the placed netlist write into the
# derivative's own folder.
LEVEL_PATCHED = $(if $(ECO)$(GRADE_COMPACT),1)
ifeq ($(GRADE_COMPACT),1)
GATES_DIR = $(GRADE_BUILD)/gates
GATES_SOURCE = $(if $(GRADE_COMPACT_B),build/eco2,build/eco1)
XCHECK_DIR = $(GRADE_BUILD)/xcheck
EQUIV_PLACED_DIR = $(GRADE_BUILD)/equiv_placed
endif

# Base revision B of the derivative is ECO 2's patched copy synthesized from the start, so it
# takes ECO 2's copy and bench setting.
LEVEL_ECO2 = $(or $(filter eco2,$(ECO)),$(GRADE_COMPACT_B))
LEVEL_DESIGN_RTL = $(if $(LEVEL_ECO2),$(ECO2_RTL_DIR),$(ECO_RTL_DIR))
LEVEL_COPY_TARGET = $(if $(LEVEL_ECO2),eco2-rtl,eco-rtl)
ifeq ($(GRADE_COMPACT_B),1)
ECO_BENCH_SETTING = +eco2=1
ECO_BENCH_TESTS = +test=clamp
ifneq ($(ECO),)
$(error ECO=$(ECO): base revision B carries ECO 1's and ECO 2's function in its own design)
endif
endif

ifneq ($(filter-out eco1 eco2,$(ECO)),)
$(error ECO=$(ECO): the ECOs are eco1 and eco2)
endif
ifeq ($(ECO),eco1)
ifeq ($(GRADE_COMPACT),1)
$(error ECO=eco1: the compact derivative carries ECO 1's function in its own design already)
endif
ECO_LEVEL = $(GRADE)_eco1
ECO_BUILD = $(GRADE_BUILD)/eco1
ECO_DESIGN_RTL = $(ECO_RTL_DIR)
endif
ifeq ($(ECO),eco2)
ifneq ($(GRADE),cardigan_seq_compact)
$(error ECO=eco2 is the compact derivative's metal-only ECO: it needs GRADE=cardigan_seq_compact)
endif
ECO_LEVEL = cardigan_seq_compact_eco2
ECO_BUILD = $(GRADE_BUILD)/eco2
ECO_DESIGN_RTL = $(ECO2_RTL_DIR)
# the bench's setting of the level: the clamp and the metal revision
ECO_BENCH_SETTING = +eco2=1
ECO_BENCH_TESTS = +test=clamp
EQUIV_PLACED_DIR = $(ECO_BUILD)/equiv_placed
# the derivative's bounds, as they stand in eco/power_targets.txt; no reference run of its own
POWER_REFERENCE :=
endif

ifneq ($(ECO),)
ECO_BASE_RUN = $(if $(GRADE_TAG),$(GRADE_TAG),signoff)
ECO_BASE_FINAL = $(GRADE_BUILD)/layout/final

GRADE_DESIGN := designs/$(ECO_LEVEL).json
GRADE_SIGNOFF := signoff/$(ECO_LEVEL).toml
GRADE_SUFFIX := $(GRADE_SUFFIX)_$(ECO)
SYNTH_DIR = $(ECO_BUILD)/synth
SYNTH_DESIGN = $(GRADE_DESIGN)
export SYNTH_DESIGN
LAYOUT_RUN = $(ECO_BASE_RUN)_$(ECO)
LAYOUT_FINAL_DIR = $(ECO_BUILD)/layout/final
POWER_DIR = $(ECO_BUILD)/power
POWER_NETLIST = $(LAYOUT_FINAL_DIR)/cardigan_seq.v
POWER_DEF = $(LAYOUT_FINAL_DIR)/cardigan_seq.def
GATES_DIR = $(ECO_BUILD)/gates
GATES_SOURCE = $(patsubst %/rtl,%,$(ECO_DESIGN_RTL))
XCHECK_DIR = $(ECO_BUILD)/xcheck
VIEWS_DIR = $(ECO_BUILD)/views
VIEWS_RUN = $(LAYOUT_RUN)
VIEWS_COMMITTED = views/$(ECO_LEVEL)
endif

eco-design-file:
	$(if $(ECO),,$(error the ECO design description needs ECO=eco1 or ECO=eco2))
	mkdir -p $(ECO_BUILD)
	python3 scripts/grade_design.py --grade $(GRADE) --rtl-dir $(ECO_DESIGN_RTL) \
	  $(if $(ECO_BENCH_SETTING),--bench-setting '$(ECO_BENCH_SETTING)' --bench-tests '$(ECO_BENCH_TESTS)') \
	  --out $(ECO_BUILD)/design.json

# the committed description must be the one written from design.json and the grade's period
eco-design: eco-design-file
	diff $(GRADE_DESIGN) $(ECO_BUILD)/design.json

eco-design-update: eco-design-file
	cp $(ECO_BUILD)/design.json $(GRADE_DESIGN)

# ECO 2's spare mapping from the cones (make eco2-cones) and the derivative's routed DEF;
# eco2-map-update commits it, eco2-map-check compares the committed table with a fresh one
ECO2_MAP_DIR = build/compact/eco2/map
.PHONY: eco2-map eco2-map-update eco2-map-check
eco2-map:
	mkdir -p $(ECO2_MAP_DIR)
	python3 scripts/eco2_plan.py --def build/compact/layout/final/cardigan_seq.def --cones build/compact/eco2/cones \
	  --map $(ECO2_MAP_DIR)/eco2_spare_map.csv --table $(ECO2_MAP_DIR)/reach.rst

eco2-map-update: eco2-map
	cp $(ECO2_MAP_DIR)/eco2_spare_map.csv eco/eco2_spare_map.csv

eco2-map-check: eco2-map
	diff eco/eco2_spare_map.csv $(ECO2_MAP_DIR)/eco2_spare_map.csv

# ECO 2's own wiring check: the nets whose wiring differs between the derivative's routed
# DEF and the level's are exactly those that the mapping changed, and their layers are
# listed (the masks that a respin would buy). eco2-wires-bad moves one wire of a net that
# the ECO did not touch, in a copy, and the check must name that net.
eco2_results = build/compact/layout/results/asap7/cardigan_seq/compact_eco2
eco2_wires = python3 scripts/eco2_def.py compare --before build/compact/layout/final/cardigan_seq.def \
  --changed $(eco2_results)/5_4_eco2_changed.txt --max-beyond 0
.PHONY: eco2-wires eco2-wires-bad
eco2-wires:
	$(eco2_wires) --after $(eco2_results)/6_final.def

eco2-wires-bad:
	mkdir -p $(ECO2_MAP_DIR)/wires_bad
	awk 'BEGIN { done = 0 } /^NETS /{ nets = 1 } nets && !done && /^    - _000002_ /{ net = 1 } \
	  net && !done && /NEW M3 / { sub(/NEW M3 \( [0-9]+ /, "NEW M3 ( 1 "); done = 1 } { print }' \
	  $(eco2_results)/6_final.def > $(ECO2_MAP_DIR)/wires_bad/moved.def
	! $(eco2_wires) --after $(ECO2_MAP_DIR)/wires_bad/moved.def > $(ECO2_MAP_DIR)/wires_bad/check.log 2>&1
	cat $(ECO2_MAP_DIR)/wires_bad/check.log
	grep -q 'rerouted beyond the changed nets: _000002_$$' $(ECO2_MAP_DIR)/wires_bad/check.log

# ECO 2's used spares coloured by cone on the level's final layout, with the changed nets'
# routing. LAYOUT_PICTURES=doc/pictures writes the picture in place.
.PHONY: layout-picture-spares
layout-picture-spares:
	$(if $(filter eco2,$(ECO)),,$(error layout-picture-spares needs GRADE=cardigan_seq_compact ECO=eco2))
	mkdir -p $(LAYOUT_PICTURES)
	python3 scripts/layout_picture_spares.py --def $(layout_level_def) --lef-dir $(PLATFORM_DIR)/lef \
	  --map $(ECO2_MAP) --changed $(layout_results)/5_4_eco2_changed.txt --run $(LAYOUT_FINAL_DIR)/run.txt \
	  --title $(layout_level_name) --png $(LAYOUT_PICTURES)/routed$(GRADE_SUFFIX)_spares.png

# Revision B's spare clusters coloured by group on the level's final layout, with the groups'
# registers and the clamp cones. LAYOUT_PICTURES=doc/pictures writes the picture in place.
.PHONY: layout-picture-groups
layout-picture-groups:
	$(if $(GRADE_COMPACT_B),,$(error layout-picture-groups needs GRADE=cardigan_seq_compact_b))
	mkdir -p $(LAYOUT_PICTURES)
	python3 scripts/layout_picture_groups.py --def $(layout_level_def) --lef-dir $(PLATFORM_DIR)/lef \
	  --groups flow/spare_groups$(GRADE_SUFFIX).csv --clusters $(layout_results)/spare_clusters.csv \
	  --run $(LAYOUT_FINAL_DIR)/run.txt --title $(layout_level_name) \
	  --png $(LAYOUT_PICTURES)/routed$(GRADE_SUFFIX)_spares.png
