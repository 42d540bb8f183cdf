# Cardigan-SEQ layout settings for the OpenROAD flow scripts

FLOW_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SETTINGS_DIR)/..)

export DESIGN_NAME = cardigan_seq
export DESIGN_NICKNAME = cardigan_seq
export PLATFORM = asap7
export NUM_CORES = 8

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram7_64x28 fakeregfile_64x64
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# held with override. Flip-flops and clock gates stay RVT, as in synthesis.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L

# constraints
# Later stages drop SDC_FILE from the environment, so the check after
# placement reads LAYOUT_SDC.
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE = $(LAYOUT_SDC)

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

# power grid
export PDN_TCL = $(FLOW_SETTINGS_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/check_placed.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
