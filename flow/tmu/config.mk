export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = tmu
export DESIGN_NICKNAME = tmu
include $(FLOW_DIR)/asap7.mk

export SDC_FILE = $(FLOW_DIR)/../constraints/tmu.sdc
export TMU_SDC = $(SDC_FILE)

# the routed bank's views, the descriptor cache and the tap queue
BANK_VIEWS = $(FLOW_DIR)/../build/tmu_bank/route/views
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(BANK_VIEWS)/tmu_bank.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_SLOW_LIBS = $(BANK_VIEWS)/tmu_bank_slow.lib $(MEMORY_LIBS)
export MACRO_FAST_LIBS = $(BANK_VIEWS)/tmu_bank_fast.lib $(MEMORY_LIBS)
export MACRO_TYPICAL_LIBS = $(BANK_VIEWS)/tmu_bank_typical.lib $(MEMORY_LIBS)

# floorplan: the channel between bank rows in whole row pairs, at most 12 um
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/tmu/outline.tcl
export CHANNEL_MAX = 12
export TOP_MAX_UTILIZATION = 0.50
# outline frozen at the side that the derivation gave for the netlist of run top-route-1
export TOP_SIDE = 214.38
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tmu/macros.tcl
export SEQUENCER_ROWS_UM = 12
export POST_TAPCELL_TCL = $(FLOW_DIR)/tmu/gates.tcl
export BANK_GATE_CELL = ICGx4_ASAP7_75t_R
export PDN_TCL = $(FLOW_DIR)/tmu/pdn.tcl

# pins
export IO_CONSTRAINTS = $(FLOW_DIR)/tmu/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement and routing layers
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan, and logic that stays as synthesis wrote it
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/tmu/post_floorplan.tcl
export KEEP_LOGIC = u_reset_core.* u_reset_fabric.*

# clock tree, routing and finish
include $(FLOW_DIR)/tmu/cts.mk
include $(FLOW_DIR)/tmu/route.mk
