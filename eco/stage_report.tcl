# Worst setup slack into the register stages that the mirror patch touches,
# one corner and mode a session, on the kit update's extraction.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env([string toupper $::env(REPORT_CORNER)]_LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
read_sdc $::env(TMU_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_OUT).spef
read_spef $::env(REPORT_OUT).spef

# stage name and the registers that close it
set stages {
    front_wrap {u_front.r1_xr*}
    addrgen_a {u_core.u_addrgen.ra_*}
    addrgen_fold {u_core.u_addrgen.rb_column* u_core.u_addrgen.rb_ix* u_core.u_addrgen.rb_row* u_core.u_addrgen.rb_iy*}
    addrgen_weights {u_core.u_addrgen.rb_w* u_core.u_addrgen.rb_left* u_core.u_addrgen.rb_right* u_core.u_addrgen.rb_level_base*}
    addrgen_c {u_core.u_addrgen.out_*}
}
set summary [open $::env(REPORT_OUT).txt w]
puts $summary "level $::env(DESIGN_NAME) mode $::env(SIGNOFF_MODE) corner $::env(REPORT_CORNER) layout $::env(ECO_ODB)"
foreach {stage patterns} $stages {
    set pins {}
    foreach pattern $patterns {
        foreach inst [get_cells $pattern] {
            set pin [get_pins -quiet [get_full_name $inst]/D]
            if {[llength $pin]} { lappend pins $pin }
        }
    }
    if {![llength $pins]} { error "stage_report: no register of stage $stage" }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    set slack [expr {[get_property $path slack]}]
    puts $summary [format "stage %-16s registers %4d worst_setup_ps %7.1f" $stage [llength $pins] $slack]
    report_checks -to $pins -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORT_OUT)_$stage.txt
}
close $summary
