# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export MACRO_CLOCK_PIN = clk
export PRE_CTS_TCL = $(FLOW_DIR)/route/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/route/post_cts.tcl

# Timing is repaired in POST_CTS_TCL, once the port budgets have been read
# again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold inside the bank reads 4 to 6 ps worse in the top's flat timing than
# here, so hold is repaired to 10 ps past the uncertainty.
export HOLD_SLACK_MARGIN = 10
