# Speed grade of a build, included first by the Makefile.
#
# GRADE names the level: cardigan_seq, the released grade, cardigan_seq_1200, or the
# compact derivative cardigan_seq_compact, which builds in build/compact/ (layout run
# compact) from ECO 1's patched copy of rtl/ in a smaller outline, or its base revision B
# cardigan_seq_compact_b, which builds in build/compact_b/ (layout run compact_b) from
# ECO 2's patched copy in the same outline.
# constraints/grades.txt gives its core_clk period; the constraints read the same
# table through GRADE, which is exported to every step. The released grade builds
# in build/, any other grade in build/gNNNN/, where its layout run is gNNNN.

GRADE ?= cardigan_seq
export GRADE
export GRADE_SCRIPT := $(abspath constraints/grade.tcl)
GRADE_PERIOD_PS := $(shell awk '$$1 == "$(GRADE)" {print $$2}' constraints/grades.txt)
ifeq ($(GRADE_PERIOD_PS),)
$(error speed grade $(GRADE) is not in constraints/grades.txt)
endif
GRADE_PERIOD_NS := $(shell awk 'BEGIN {printf "%.6f", $(GRADE_PERIOD_PS) / 1000}')

ifeq ($(GRADE),cardigan_seq)
GRADE_BUILD = build
GRADE_DESIGN = design.json
GRADE_SUFFIX =
else ifeq ($(GRADE),cardigan_seq_compact)
GRADE_TAG = compact
GRADE_BUILD = build/compact
GRADE_DESIGN = designs/$(GRADE).json
GRADE_SUFFIX = _compact
LAYOUT_RUN ?= compact
GRADE_COMPACT = 1
# the design reads the patched copy that make eco-rtl writes
SYNTH_DESIGN = $(GRADE_DESIGN)
export SYNTH_DESIGN
else ifeq ($(GRADE),cardigan_seq_compact_b)
GRADE_TAG = compact_b
GRADE_BUILD = build/compact_b
GRADE_DESIGN = designs/$(GRADE).json
GRADE_SUFFIX = _compact_b
LAYOUT_RUN ?= compact_b
GRADE_COMPACT = 1
GRADE_COMPACT_B = 1
SYNTH_DESIGN = $(GRADE_DESIGN)
export SYNTH_DESIGN
else
GRADE_TAG = g$(patsubst cardigan_seq_%,%,$(GRADE))
GRADE_BUILD = build/$(GRADE_TAG)
GRADE_DESIGN = designs/$(GRADE).json
GRADE_SUFFIX = _$(patsubst cardigan_seq_%,%,$(GRADE))
LAYOUT_RUN ?= $(GRADE_TAG)
endif
GRADE_SIGNOFF = signoff/$(GRADE).toml

