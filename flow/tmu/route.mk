# filler only: decap cells carry M1 obstructions, which can break spacing to
# wires that are already routed
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# the routed bank is merged as a macro; the memories have no layout
export ADDITIONAL_GDS = $(FLOW_DIR)/../build/tmu_bank/final.gds
export GDS_ALLOW_EMPTY = fake.*

# the platform gives M8 and M9 no resistance, which stops the final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/tmu/final_report.tcl

# margins and barred cells of the repair on extracted wires after detailed
# routing, which the flow would otherwise drop at that stage
export ROUTED_DONT_USE = $(DONT_USE_CELLS)
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
