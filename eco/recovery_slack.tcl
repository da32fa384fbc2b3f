# Slack of every cell and endpoint of one layout, one corner and one mode a
# session, on the kit update's extraction as the ECO rounds read it.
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

set out $::env(REPORT_OUT)
set side [expr {$::env(REPORT_CORNER) eq "fast" ? "min" : "max"}]
report_worst_slack -$side -digits 1

proc worst {values} {
    set result ""
    foreach value $values {
        if {$value eq "" || $value > 1e20} continue
        if {$result eq "" || $value < $result} { set result $value }
    }
    return [expr {$result eq "" ? "-" : [format %.2f $result]}]
}

# every cell: worst slack through its outputs and, for a hold buffer, its
# own delay and the endpoints that it reaches
set cells [open ${out}_cells.tsv w]
set fanout [open ${out}_fanout.tsv w]
puts $fanout "instance\tendpoints"
puts $cells "instance\tcell\tslack_ps\tdelay_ps\tendpoint"
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} continue
    set name [get_full_name $inst]
    set slacks {}
    set delays {}
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            lappend slacks [get_property $pin slack_$side]
        } elseif {$direction eq "input"} {
            lappend inputs $pin
        }
    }
    set endpoint "-"
    if {[regexp {^hold[0-9]+$} $name]} {
        set output [get_pins $name/Y]
        foreach edge [get_timing_edges -from [get_pins $name/A] -to $output] {
            lappend delays [get_property $edge delay_${side}_rise] [get_property $edge delay_${side}_fall]
        }
        set path [lindex [find_timing_paths -through $output -path_delay $side -group_path_count 1] 0]
        if {$path ne ""} { set endpoint [get_full_name [get_property $path endpoint]] }
        set reached [lmap pin [get_fanout -from $output -endpoints_only] { get_full_name $pin }]
        puts $fanout "$name\t[join $reached { }]"
    }
    set delay [expr {[llength $delays] ? [format %.2f [tcl::mathfunc::max {*}$delays]] : "-"}]
    if {![llength $slacks]} {
        foreach pin $inputs { lappend slacks [get_property $pin slack_$side] }
    }
    puts $cells "$name\t$master\t[worst $slacks]\t$delay\t$endpoint"
}
close $cells
close $fanout

# every endpoint
set endpoints [open ${out}_endpoints.tsv w]
puts $endpoints "endpoint\tslack_ps"
foreach pin [sta::endpoints] {
    puts $endpoints "[get_full_name $pin]\t[worst [list [get_property $pin slack_$side]]]"
}
close $endpoints
