foreach name {WHATIF_LEFS WHATIF_LIBS WHATIF_DEF WHATIF_SDC WHATIF_SETRC WHATIF_CORNER WHATIF_REPORT SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {WHATIF_LEFS WHATIF_LIBS WHATIF_DEF WHATIF_SDC WHATIF_SETRC} {
    foreach file $::env($name) {
        if {![file readable $file]} { error "$name: $file is missing" }
    }
}
set threads 4
if {[info exists ::env(WHATIF_THREADS)]} { set threads $::env(WHATIF_THREADS) }
set_thread_count $threads
set path_count 1000
if {[info exists ::env(WHATIF_PATHS)]} { set path_count $::env(WHATIF_PATHS) }
set banks {}
if {[info exists ::env(WHATIF_BANKS)]} { set banks $::env(WHATIF_BANKS) }

# design and libraries of one corner
foreach lef $::env(WHATIF_LEFS) { read_lef $lef }
foreach lib $::env(WHATIF_LIBS) { read_liberty $lib }
read_def $::env(WHATIF_DEF)
source $::env(WHATIF_SETRC)
if {[info exists ::env(WHATIF_EXTRA_RC)] && $::env(WHATIF_EXTRA_RC) ne ""} { source $::env(WHATIF_EXTRA_RC) }

# Parasitics reach the timer only through a SPEF, so the extraction is
# written out and read back. The fast session reads the slow one's file.
if {[info exists ::env(WHATIF_RULES)]} {
    if {![file readable $::env(WHATIF_RULES)]} { error "WHATIF_RULES: $::env(WHATIF_RULES) is missing" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(WHATIF_RULES)
    write_spef $::env(WHATIF_SPEF)
}
if {![file readable $::env(WHATIF_SPEF)]} { error "WHATIF_SPEF: $::env(WHATIF_SPEF) is missing" }
read_spef $::env(WHATIF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(WHATIF_SDC)
set_propagated_clock [all_clocks]

# Drivers without parasitics may only be those that load nothing (unused
# memory outputs); any other stops the session.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$unannotated} { error "$unannotated loaded drivers have no parasitics" }

# where a path runs
proc name_of {object} {
    if {$object eq "" || $object eq "NULL"} { return "" }
    get_full_name $object
}

proc in_bank {name} {
    global banks
    foreach bank $banks {
        if {[string match $bank/* $name]} { return 1 }
    }
    return 0
}

proc is_port {name} {
    expr {[string first / $name] < 0}
}

proc group_of {start end pins} {
    global banks
    if {[llength $banks]} {
        foreach pin $pins {
            if {[in_bank $pin] && [regexp {/ret_\w+(\[\d+\])?$} $pin]} { return return }
        }
        if {[in_bank $end] && [regexp {/tap_\w+(\[\d+\])?$} $end]} { return crossbar }
        if {![is_port $start] && ![is_port $end] && ![in_bank $start] && ![in_bank $end]} {
            foreach pin $pins {
                if {[in_bank $pin]} { return other }
            }
            return spine
        }
        return other
    }
    if {[is_port $start] && [is_port $end]} { return through }
    if {[is_port $start]} { return inputs }
    if {[is_port $end]} { return outputs }
    return internal
}

proc path_rows {side count args} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} continue
        set start [name_of [get_property $path_end startpoint]]
        set end [name_of [get_property $path_end endpoint]]
        set pins {}
        foreach point [get_property $path_end points] { lappend pins [name_of [get_property $point pin]] }
        lappend rows [list [expr {$slack}] [group_of $start $end $pins] $start $end]
    }
    lsort -real -index 0 $rows
}

# endpoints that fail
set failing_setup 0
set failing_hold 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 0} { incr failing_setup }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 0} { incr failing_hold }
}

set report [open $::env(WHATIF_REPORT).tmp w]
puts $report [join [list corner=$::env(WHATIF_CORNER) mode=$::env(SIGNOFF_MODE) \
    setup_wns_ps=[format %.1f [worst_slack -max]] setup_tns_ps=[format %.1f [total_negative_slack -max]] setup_failing=$failing_setup \
    hold_wns_ps=[format %.1f [worst_slack -min]] hold_tns_ps=[format %.1f [total_negative_slack -min]] hold_failing=$failing_hold]]
puts $report "def $::env(WHATIF_DEF)"
puts $report "parasitics $::env(WHATIF_SPEF)"
if {[info exists ::env(WHATIF_RULES)]} { puts $report "rules $::env(WHATIF_RULES)" }
puts $report "layer rc $::env(WHATIF_SETRC)"
puts $report "constraints $::env(WHATIF_SDC), SIGNOFF_MODE=$::env(SIGNOFF_MODE), propagated clocks"
puts $report "libraries: [join [lmap lib $::env(WHATIF_LIBS) { file tail $lib }]]"
puts $report "drivers without parasitics: $unloaded, none of them loaded"
foreach side {max min} {
    foreach row [path_rows $side $path_count] {
        lassign $row slack group start end
        puts $report [format "path %s %.1f %s %s %s" $side $slack $group $start $end]
    }
}

# the bank crossings, or a level's ports, which the worst paths overall may
# leave out
if {[llength $banks]} {
    set bank_pins [get_pins -of_objects [get_cells $banks]]
    set taps [lsearch -all -inline -regexp [lmap pin $bank_pins { get_full_name $pin }] {/tap_\w+(\[\d+\])?$}]
    set returns [lsearch -all -inline -regexp [lmap pin $bank_pins { get_full_name $pin }] {/ret_\w+(\[\d+\])?$}]
    if {![llength $taps] || ![llength $returns]} { error "no tap or return pins on $banks" }
    foreach side {max min} {
        foreach {label option pins} [list crossbar -to $taps return -through $returns] {
            foreach row [path_rows $side 100 $option [get_pins $pins]] {
                lassign $row slack group start end
                puts $report [format "crossing %s %.1f %s %s %s" $side $slack $group $start $end]
            }
        }
    }
} else {
    foreach side {max min} {
        foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
            foreach row [path_rows $side 100 $option $ports] {
                lassign $row slack group start end
                puts $report [format "crossing %s %.1f %s %s %s" $side $slack $group $start $end]
            }
        }
    }
}
close $report

set out $::env(WHATIF_REPORT).tmp
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1 >> $out
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1 >> $out
file rename -force $out $::env(WHATIF_REPORT)
