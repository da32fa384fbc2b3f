# One corner and one mode a session, as sign-off times them.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env([string toupper $::env(REPORT_CORNER)]_LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
read_sdc $::env(TMU_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
# the timer sees extracted wires only once they are read back as SPEF
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_OUT).spef
read_spef $::env(REPORT_OUT).spef

proc figure {command} {
    lindex [regexp -all -inline {[-0-9.]+} [with_output_to_variable text $command; set text]] end
}

set out $::env(REPORT_OUT)
set summary [open $out.txt w]
puts $summary "level $::env(DESIGN_NAME) mode $::env(SIGNOFF_MODE) corner $::env(REPORT_CORNER) rules $::env(RCX_RULES)"
puts $summary "setup_wns_ps [figure {report_worst_slack -max -digits 1}]"
puts $summary "setup_tns_ps [figure {report_tns -max -digits 1}]"
puts $summary "setup_failing [sta::endpoint_violation_count max]"
puts $summary "hold_wns_ps [figure {report_worst_slack -min -digits 1}]"
puts $summary "hold_tns_ps [figure {report_tns -min -digits 1}]"
puts $summary "hold_failing [sta::endpoint_violation_count min]"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "cap_violations [sta::max_capacitance_violation_count]"
puts $summary "fanout_violations [sta::max_fanout_violation_count]"
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > ${out}_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > ${out}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_limits.txt
