# One corner a session, since with several loaded a generated or forwarded
# clock mixes their latencies. The committed SDC is read against the built tree.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env([string toupper $::env(REPORT_CORNER)]_LIB_FILES) { read_liberty $lib }
read_db $::env(STAGE_ODB)
if {[info exists ::env(STAGE_DEF)]} { write_def $::env(STAGE_DEF) }

set ::clock_tree_built 1
read_sdc $::env(TMU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(STAGE_PARASITICS) {
    placement {
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
        estimate_parasitics -placement
    }
    global_routing { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(REPORT_OUT).spef
        read_spef $::env(REPORT_OUT).spef
    }
}

set out $::env(REPORT_OUT)
set report [open $out.txt w]
puts $report "stage $::env(STAGE) corner $::env(REPORT_CORNER) parasitics $::env(STAGE_PARASITICS)"
foreach {label command} {
    setup_wns_ps {report_worst_slack -max -digits 1}
    setup_tns_ps {report_tns -max -digits 1}
    hold_wns_ps {report_worst_slack -min -digits 1}
    hold_tns_ps {report_tns -min -digits 1}
} {
    puts $report "$label [lindex [regexp -all -inline {[-0-9.]+} [with_output_to_variable text $command; set text]] end]"
}
puts $report "mean_clock_arrival_ps [format %.1f [mean_clock_arrival clk]]"
close $report

report_clock_latency -digits 1 >> $out.txt
report_clock_skew -setup -digits 1 >> $out.txt
report_clock_skew -hold -digits 1 >> $out.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > ${out}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${out}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_limits.txt
