source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# The reset synchronizers' test bypass muxes stay as they are, so that
# crossing checks see the select that test_mode holds.
foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(KEEP_LOGIC) {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
}
