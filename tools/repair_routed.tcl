# POST_DETAIL_ROUTE_TCL of the bank. Hold on global routes read up to 25 ps
# better at the fast corner than on extracted wires, so laypnr repairs setup
# and hold again on its own extraction, routes what changed and extracts again.
set_dont_use $::env(ROUTED_DONT_USE)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
