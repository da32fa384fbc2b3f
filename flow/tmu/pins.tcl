# shader ports with the core clock and reset on the north edge over the spine,
# memory and test ports on the south edge, AHB on the east end of the channel
source $::env(FLOW_DIR)/tmu/geometry.tcl
set g [top_geometry]
set block [ord::get_db_block]
set north {}
set south {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob $name {
        shd_* - clk - rst_n { lappend north $name }
        mem_* - scan_* - test_mode { lappend south $name }
        ahb_* - hclk - hresetn { lappend east $name }
        default { if {[$bterm getSigType] ni {POWER GROUND}} { utl::warn FLW 913 "pin $name has no edge" } }
    }
}
set span [format "%.3f-%.3f" [dict get $g spine_left] [dict get $g spine_right]]
set_io_pin_constraint -pin_names $north -region top:$span
set_io_pin_constraint -pin_names $south -region bottom:$span
set_io_pin_constraint -pin_names $east -region right:[format "%.3f-%.3f" [dict get $g channel_bottom] [dict get $g channel_top]]
