export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = tmu_bank
export DESIGN_NICKNAME = tmu_bank
include $(FLOW_DIR)/asap7.mk

export SDC_FILE = $(FLOW_DIR)/../constraints/tmu_bank.sdc
export TMU_SDC = $(SDC_FILE)

# texel data and tag memories, which have a typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib
export MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)
export MACRO_TYPICAL_LIBS = $(MACRO_SLOW_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/tmu_bank/outline.tcl
export START_UTILIZATION = 0.54
export PIN_MARGIN = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tmu_bank/macros.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/short_rows.tcl
export PDN_TCL = $(FLOW_DIR)/tmu_bank/pdn.tcl

# pins: the south share of the east edge, on M4 alone, so that mirrored
# copies keep them on the top's tracks
export IO_CONSTRAINTS = $(FLOW_DIR)/tmu_bank/pins.tcl
export BANK_PIN_BAND = 0.65
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement and routing layers
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree, routing and finish
include $(FLOW_DIR)/tmu_bank/cts.mk
include $(FLOW_DIR)/tmu_bank/route.mk
