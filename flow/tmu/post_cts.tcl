# Inputs that meet logic straight from the port get a buffer of their own,
# since the placer's port buffering skips some. The repairs would size or
# remove it, so it is kept as it is.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    utl::info FLW 950 "[$bterm getName] gets [get_full_name $buffer]"
}

source $::env(FLOW_DIR)/route/post_cts.tcl

# Shift mode times the crossings between clk and hclk, whose hold the flow's
# own mode leaves out, so hold is repaired in that mode as well. The first
# named mode replaces the session's constraints, so the flow's mode is read
# again afterwards and made current for the stages that follow.
set ::env(SIGNOFF_MODE) shift
read_sdc -mode shift $::env(TMU_SDC)
unset ::env(SIGNOFF_MODE)
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

read_sdc -mode flow $::env(TMU_SDC)
set_mode flow
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
