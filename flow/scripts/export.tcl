# One corner a session: with several loaded, every view takes the slow
# corner's clock to output. The SDC leaves the clock port's driver out here,
# since write_timing_model would add it to every arc.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(TMU_VIEWS) 1
read_sdc $::env(TMU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(EXPORT_DIR)
if {$::env(VIEW_CORNER) eq "slow"} {
    write_def $out/placed.def
    write_verilog $out/placed.v
    report_worst_slack -max -digits 1 > $out/placed_wns.txt
    report_tns -digits 1 >> $out/placed_wns.txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/placed_paths.txt
}
if {[info exists ::env(WRITE_VIEWS)] && $::env(WRITE_VIEWS)} {
    # write_timing_model counts source latency into the model
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
        $out/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
    if {$::env(VIEW_CORNER) eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
    }
}
