# setup repair with ideal clocks; hold waits for the tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# stop on an open endpoint, an unmatched constraint, an illegal macro or a loose supply
source $::env(FLOW_DIR)/scripts/placement_checks.tcl
