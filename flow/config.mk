# Cardigan-SEQ layout settings for the OpenROAD flow scripts

FLOW_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SETTINGS_DIR)/..)

export DESIGN_NAME = cardigan_seq
export DESIGN_NICKNAME = cardigan_seq
export PLATFORM = asap7
export NUM_CORES = 8

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram7_64x28 fakeregfile_64x64
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# held with override. Flip-flops stay RVT, as in synthesis. SLVT serves only
# buffers and clock gates, which set the clock tree's insertion delay.
SLVT_LOGIC = $(foreach family,A C D F H INV M N O S T X,$(family)*_ASAP7_75t_SL)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L \
  ICG*_ASAP7_75t_L $(SLVT_LOGIC)

# constraints
# Later stages drop SDC_FILE from the environment, so the check after
# placement reads LAYOUT_SDC.
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export CAPTURE_SDC = $(PROJECT_DIR)/constraints/capture.sdc
export SDC_FILE = $(LAYOUT_SDC)

# wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_SETTINGS_DIR)/parasitics.tcl

# floorplan
export DIE_AREA = 0 0 176.04 118.8
export CORE_AREA = 2.16 2.16 173.88 116.64
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SETTINGS_DIR)/pins.tcl

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# the levels in the compact outline: the derivative and its base revision B
COMPACT_OUTLINE = $(filter cardigan_seq_compact cardigan_seq_compact_b,$(GRADE))

# The compact derivative: a core of 2,820 sites by 376 rows (152.28 x 101.52 um) in a die of
# 156.60 x 105.84 um, 1 um halos, and a lane band of FLOORPLAN_LANE_BAND um (the floorplan
# document, "Compact derivative", derives them). It takes grade 1200's grid.
ifneq ($(COMPACT_OUTLINE),)
export DIE_AREA = 0 0 156.6 105.84
export CORE_AREA = 2.16 2.16 154.44 103.68
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export FLOORPLAN_LANE_BAND = 42.0
FLOORPLAN_PIN_STRIP ?= 2.0
export FLOORPLAN_PIN_STRIP
endif

# power grid
export PDN_TCL = $(FLOW_SETTINGS_DIR)/pdn.tcl
export PDN_M6_M7_PITCH = 5.4
ifneq ($(filter cardigan_seq_1200 $(COMPACT_OUTLINE),$(GRADE)),)
export PDN_M6_M7_PITCH = 2.7
endif
export PDN_MACRO_HALO = $(firstword $(MACRO_PLACE_HALO))

# placement
export PLACE_DENSITY = 0.62
ifneq ($(COMPACT_OUTLINE),)
export PLACE_DENSITY = 0.80
endif
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/scan_stitch.tcl
# The compact derivative's base carries spare cells, placed after the stitch on a grid of
# 8 by 6 points (19.0 by 16.9 um).
ifneq ($(COMPACT_OUTLINE),)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS_DIR)/pin_strips.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/place_compact.tcl
export SPARE_COLUMNS = 8
export SPARE_ROWS = 6
endif
# Base revision B adds clusters beside the registers where late changes land, planned at
# 5 um from them so that they stay within the rule's 10 um after detailed placement.
ifeq ($(GRADE),cardigan_seq_compact_b)
export SPARE_GROUPS = $(FLOW_SETTINGS_DIR)/spare_groups_compact_b.csv
export SPARE_PLAN_REACH = 5.0
endif
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/check_placed.tcl

# clock tree
# Before the tree is built, the ports get buffers, the root muxes move to
# their ports and the banks' clock pins come off. After it, the banks hang on
# the tree at the offsets of the table, the constraints are read again and
# timing is repaired in both modes at both corners. The tree builder spends
# skew on timing unless -max_skew bounds it.
CTS_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -max_skew 40 -buf_list {$(CTS_BUFFERS)}
export PRE_CTS_TCL = $(FLOW_SETTINGS_DIR)/cts_prepare.tcl
ifeq ($(GRADE),cardigan_seq_compact)
LAYOUT_OFFSETS ?= $(FLOW_SETTINGS_DIR)/offsets_compact.csv
endif
ifeq ($(GRADE),cardigan_seq_compact_b)
LAYOUT_OFFSETS ?= $(FLOW_SETTINGS_DIR)/offsets_compact_b.csv
endif
LAYOUT_OFFSETS ?= $(FLOW_SETTINGS_DIR)/offsets.csv
export OFFSET_TABLE = $(LAYOUT_OFFSETS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS_DIR)/post_cts.tcl
ifneq ($(COMPACT_OUTLINE),)
export BALANCE_REG_CLK = 1
endif
export HOLD_SLACK_MARGIN = 10

# Speed grade 1200 ends more nets near the 320 ps slew limit. Repair before routing reads
# slew from wire estimates, which came out up to 4% under the extracted figure there
# (layout run g1200_r1), so it keeps a margin of 10%.
ifeq ($(GRADE),cardigan_seq_1200)
export SLEW_MARGIN = 10
endif
# Revision B drives two long coefficient nets (a write data bit to the 16 banks and a select
# to 23 cells in the lane band) from the history band. Extraction read 296 and 392 ps on them
# without a margin (run compact_b, attempt 1), and grade 1200's 10% left both as they were.
# With 30% the slew ECO mends the select and leaves the write data bit under the limit.
ifeq ($(GRADE),cardigan_seq_compact_b)
export SLEW_MARGIN = 30
endif

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
ifneq ($(COMPACT_OUTLINE),)
export FASTROUTE_TCL = $(FLOW_SETTINGS_DIR)/fastroute.tcl
GRT_M6_ADJUSTMENT ?= 0.15
export GRT_M6_ADJUSTMENT
endif

# finish
# Filler cells go in after detailed routing. Decap cells carry M1 shapes that
# can break spacing to the wires there, so only plain fillers are used.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
# The banks have no layout in the kit, so the merged GDS holds them empty.
export GDS_ALLOW_EMPTY = fake.*
