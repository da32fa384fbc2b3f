# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export PRE_CTS_TCL = $(FLOW_DIR)/tmu/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/tmu/post_cts.tcl
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# the memories' clock pins, which go onto the register tree after it is built;
# the banks stay on their gates
export MEMORY_CELLS = fakeram7_64x256 fakeregfile_128x64
export MEMORY_CLOCK_PINS = clk rclk wclk

# Timing is repaired in POST_CTS_TCL, once the port budgets have been read
# again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# hold into the banks and memories gets 10 ps past the uncertainty
export HOLD_SLACK_MARGIN = 10
