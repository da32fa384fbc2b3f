set started [clock milliseconds]
foreach name {FLAT_CORNER FLAT_LIBS FLAT_LEFS FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_SPEF FLAT_PORT_NETS FLAT_BANKS FLAT_SDC SIGNOFF_MODE FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 960 "$name is not set" }
}
if {$::env(SIGNOFF_MODE) ni {func shift}} { utl::error FLW 961 "SIGNOFF_MODE is $::env(SIGNOFF_MODE), not func or shift" }
set threads 4
if {[info exists ::env(FLAT_THREADS)]} { set threads $::env(FLAT_THREADS) }
set_thread_count $threads
set path_count 5
if {[info exists ::env(FLAT_PATHS)]} { set path_count $::env(FLAT_PATHS) }

# inputs, each checked first so that a missing one stops the session by name
foreach name {FLAT_LIBS FLAT_LEFS FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_SPEF FLAT_PORT_NETS FLAT_SDC} {
    foreach file $::env($name) {
        if {![file readable $file]} { utl::error FLW 962 "$name: $file is missing" }
    }
}

# libraries of one corner, and both levels linked with the hierarchy kept
foreach lef $::env(FLAT_LEFS) { read_lef $lef }
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tmu

set banks $::env(FLAT_BANKS)
foreach bank $banks {
    set cell [get_cells $bank]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        utl::error FLW 963 "$bank is not a netlist instance of the bank"
    }
}

# both levels' parasitics, joined at the bank pins into one file
read_spef $::env(FLAT_SPEF)

# Drivers without parasitics are allowed only where nothing loads them
# (unconnected memory outputs and spare ties).
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}

# Each net on a bank pin must carry the wire of both levels. Its wire
# capacitance is compared with the sum that the merge check took from the
# two levels' own files, to 0.1% and 1 aF.
set_cmd_units -capacitance fF
set port_nets 0
set short {}
set handle [open $::env(FLAT_PORT_NETS)]
foreach line [split [read $handle] \n] {
    if {![llength $line]} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        utl::error FLW 965 "FLAT_PORT_NETS: '$line' is no pin and capacitance"
    }
    lassign $line name expected
    incr port_nets
    set wire none
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            with_output_to_variable text {report_net -digits 6 $net}
            regexp {Wire capacitance: ([-+0-9.eE]+)} $text -> wire
        }
    }
    if {![string is double -strict $wire] || abs($wire - $expected) > 0.001 + 0.001 * $expected} {
        lappend short [list $name $expected $wire]
    }
}
close $handle

# The constraints are read against the built tree, as after clock tree
# synthesis. TMU_VIEWS would take the driving cell off the clock ports, which
# only the views' own timing wants.
unset -nocomplain ::env(TMU_VIEWS)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# slack, by the level that holds the endpoint
proc owner_of {name} {
    global banks
    foreach bank $banks {
        if {[string match $bank/* $name]} { return $bank }
    }
    return top
}

proc keep_worst {name owner slack} {
    upvar $name worst
    if {![string is double -strict $slack]} { return 0 }
    if {![dict exists $worst $owner] || $slack < [dict get $worst $owner]} { dict set worst $owner $slack }
    return [expr {$slack < 0}]
}

set endpoints [sta::endpoints]
set failing_setup 0
set failing_hold 0
set worst_setup {}
set worst_hold {}
foreach pin $endpoints {
    set owner [owner_of [get_full_name $pin]]
    incr failing_setup [keep_worst worst_setup $owner [get_property $pin slack_max]]
    incr failing_hold [keep_worst worst_hold $owner [get_property $pin slack_min]]
}
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# paths across each bank's edge, the clock pin aside
proc worst_of {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return "" }
    tcl::mathfunc::min {*}$values
}

proc worst_through {pins side} {
    if {![llength $pins]} { return "" }
    with_output_to_variable text {report_checks -through $pins -path_delay $side -format slack_only}
    set values {}
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string is double -strict $word]} { lappend values $word }
    }
    worst_of $values
}

set crossings {}
foreach bank $banks {
    set inputs [get_pins -of_objects [get_cells $bank] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs { get_full_name $pin }] $bank/clk]
    set inputs [get_pins $inputs]
    set outputs [get_pins -of_objects [get_cells $bank] -filter "direction == output"]
    foreach {edge pins} [list into $inputs out_of $outputs] {
        foreach side {max min} {
            dict set crossings $bank $edge $side [worst_through $pins $side]
        }
    }
}

proc figure {value} {
    if {$value eq ""} { return none }
    format %.1f $value
}

set bank_setup [worst_of [lmap bank $banks { expr {[dict exists $worst_setup $bank] ? [dict get $worst_setup $bank] : ""} }]]
set bank_hold [worst_of [lmap bank $banks { expr {[dict exists $worst_hold $bank] ? [dict get $worst_hold $bank] : ""} }]]
set cross_setup [worst_of [concat {*}[lmap bank $banks { list [dict get $crossings $bank into max] [dict get $crossings $bank out_of max] }]]]
set cross_hold [worst_of [concat {*}[lmap bank $banks { list [dict get $crossings $bank into min] [dict get $crossings $bank out_of min] }]]]

# clock sinks
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# source of a clock net: port, gate (through an ICG), or cut
proc clock_source {net} {
    global net_source
    set name [$net getName]
    if {[info exists net_source($name)]} { return $net_source($name) }
    set net_source($name) cut
    set source cut
    if {[llength [$net getBTerms]]} {
        set source port
    } else {
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set input [$inst findITerm CLK]
            }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set source [clock_source [$input getNet]]
                if {[string match ICG* [[$inst getMaster] getName]] && $source ne "cut"} { set source gate }
            }
        }
    }
    set net_source($name) $source
    return $source
}

proc level_of {name} {
    expr {[owner_of $name] eq "top" ? "top" : "bank"}
}

proc arrival_of {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return [list $early $late] }
    return ""
}

# register, memory and gate clock pins, and those that no clock reaches
set clocked {}
foreach pin [all_registers -clock_pins] { dict set clocked [get_full_name $pin] 1 }
set memory_pins {}
set gates {}
set unclocked {}
set checked 0
foreach inst [get_cells -hier *] {
    if {[get_property $inst is_hierarchical]} continue
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        foreach pin [get_pins -of_objects $inst] {
            set port [get_property $pin liberty_port]
            if {$port eq "" || ![get_property $port is_clock]} continue
            incr checked
            if {[get_property $pin clocks] eq ""} {
                lappend unclocked [get_full_name $pin]
            } else {
                lappend memory_pins $pin
            }
        }
        continue
    }
    if {![get_property $inst is_sequential]} continue
    if {[get_property $inst is_clock_gate]} {
        lappend gates $inst
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
        incr checked
        if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
    }
}

# Each sink gets the midway of its early and late arrival, as the port
# budgets take it, and the derated extremes are kept beside it. A write
# clock of a memory has no clock-to-output arc, so the memories' pins are
# taken from their Liberty clock pins rather than from the registers.
set sinks {}
foreach pin [concat [all_registers -rise_clock clk -edge_triggered -clock_pins] $memory_pins] {
    set name [get_full_name $pin]
    set inst [get_property $pin instance]
    set memory [expr {[get_property $inst is_macro] || [get_property $inst is_memory]}]
    if {$memory && [lsearch -exact -index 0 $sinks $name] >= 0} continue
    set times [arrival_of $pin clk]
    if {$times eq ""} continue
    lassign $times early late
    if {$memory} {
        set kind sram
    } else {
        set iterm [sta::sta_to_db_pin $pin]
        set kind [dict get {port flop gate gated cut other} [clock_source [$iterm getNet]]]
    }
    lappend sinks [list $name $kind [level_of $name] [expr {($early + $late) / 2.0}] $early $late]
}

proc spread {rows {column 3}} {
    set values [lmap row $rows { lindex $row $column }]
    if {![llength $values]} { return {0 - - - -} }
    set sorted [lsort -real -index $column $rows]
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [lindex $sorted 0 0] [lindex $sorted end 0]
}

set registers [lsearch -all -inline -not -index 1 $sinks sram]
lassign [spread $sinks] sink_count insertion_min - insertion_max
lassign [spread $registers] register_count register_min - register_max
if {!$register_count} { utl::error FLW 964 "no register is clocked by clk" }
set skew [expr {$register_max - $register_min}]
set reference [at_mean_arrival clk]
set mean_arrival [mean_clock_arrival clk]
lassign [spread $sinks 5] - - - late_max
lassign [spread $sinks 4] - early_min

# report
set report [open $::env(FLAT_REPORT).tmp w]
set figures [list corner $::env(FLAT_CORNER) mode $::env(SIGNOFF_MODE) \
    setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns] setup_failing $failing_setup \
    hold_wns_ps [format %.1f $hold_wns] hold_tns_ps [format %.1f $hold_tns] hold_failing $failing_hold \
    insertion_min_ps [format %.1f $insertion_min] insertion_max_ps [format %.1f $insertion_max] \
    skew_ps [format %.1f $skew] \
    top_setup_ps [figure [dict get $worst_setup top]] bank_setup_ps [figure $bank_setup] cross_setup_ps [figure $cross_setup] \
    top_hold_ps [figure [dict get $worst_hold top]] bank_hold_ps [figure $bank_hold] cross_hold_ps [figure $cross_hold] \
    unannotated [llength $unannotated] port_nets $port_nets port_nets_short [llength $short] sinks $sink_count registers $register_count unclocked [llength $unclocked] \
    wall_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]]
puts $report [join [lmap {key value} $figures { string cat $key = $value }]]
puts $report ""
puts $report "flat timing of tmu with [join $banks {, }] linked from the bank's netlist"
puts $report "top netlist $::env(FLAT_TOP_NETLIST)"
puts $report "bank netlist $::env(FLAT_BANK_NETLIST)"
puts $report "parasitics $::env(FLAT_SPEF), the top's with each bank copy's joined at its pins"
puts $report "constraints $::env(FLAT_SDC), SIGNOFF_MODE=$::env(SIGNOFF_MODE), propagated clocks, $threads threads"
puts $report "libraries ([llength $::env(FLAT_LIBS)]): [join [lmap lib $::env(FLAT_LIBS) { file tail $lib }]]"
puts $report "drivers without parasitics: [llength $unannotated] with loads, $unloaded without"
foreach name [lrange $unannotated 0 19] { puts $report "  $name" }
puts $report "nets on bank pins: $port_nets, of which [llength $short] differ from the sum of both levels (fF: expected, read)"
foreach row [lrange $short 0 19] { puts $report "  [join $row]" }
puts $report "endpoints [llength $endpoints], failing setup $failing_setup, failing hold $failing_hold"
puts $report ""

puts $report "worst slack in ps by the level that holds the endpoint, and of the paths across each bank's edge"
puts $report [format "%-8s %8s %8s" level setup hold]
foreach owner [concat top $banks] {
    set setup [expr {[dict exists $worst_setup $owner] ? [dict get $worst_setup $owner] : ""}]
    set hold [expr {[dict exists $worst_hold $owner] ? [dict get $worst_hold $owner] : ""}]
    puts $report [format "%-8s %8s %8s" $owner [figure $setup] [figure $hold]]
}
puts $report [format "%-16s %8s %8s %8s %8s" edge "in setup" "in hold" "out setup" "out hold"]
foreach bank $banks {
    puts $report [format "%-16s %8s %8s %8s %8s" $bank [figure [dict get $crossings $bank into max]] \
        [figure [dict get $crossings $bank into min]] [figure [dict get $crossings $bank out_of max]] \
        [figure [dict get $crossings $bank out_of min]]]
}
puts $report ""

puts $report "core clock sinks, arrival from the clk port in ps (midway of early and late)"
puts $report [format "%-8s %-6s %6s %8s %8s %8s  %s" kind level count min mean max "earliest / latest"]
foreach kind {flop gated other sram} {
    foreach level {top bank} {
        set rows [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $sinks $kind] $level]
        lassign [spread $rows] count low mean high first last
        if {!$count} {
            puts $report [format "%-8s %-6s %6d" $kind $level 0]
            continue
        }
        puts $report [format "%-8s %-6s %6d %8.1f %8.1f %8.1f  %s / %s" $kind $level $count $low $mean $high $first $last]
    }
}
puts $report "flop: reached from the port through buffers and inverters; gated: through a clock gate (the bank gates and the inferred ones)"
puts $report "other: a register whose clock could not be traced to the port through buffers, inverters and gates"
puts $report "sram: memory clock pins; they count in the insertion delay, and the skew is taken over the registers (flop, gated, other)"
puts $report [format "insertion %.1f to %.1f ps over %d sinks (derated: early %.1f, late %.1f)" \
    $insertion_min $insertion_max $sink_count $early_min $late_max]
puts $report [format "skew %.1f ps over %d registers (%.1f to %.1f)" $skew $register_count $register_min $register_max]
puts $report [format "port budgets from the mean arrival %.1f ps, at %s" $mean_arrival [get_full_name [lindex $reference end]]]
puts $report ""

puts $report "bank clock pins and their gates"
foreach bank $banks {
    set times [arrival_of [get_pins $bank/clk] clk]
    if {$times eq ""} {
        puts $report "$bank/clk no arrival from clk"
        continue
    }
    lassign $times early late
    set inside [lsearch -all -inline -glob -index 0 $registers $bank/*]
    lassign [spread $inside] count low mean high
    puts $report [format "%s/clk %.1f, its %d registers %.1f to %.1f (%.1f to %.1f after the pin)" $bank \
        [expr {($early + $late) / 2.0}] $count $low $high [expr {$low - ($early + $late) / 2.0}] [expr {$high - ($early + $late) / 2.0}]]
}
foreach inst $gates {
    set name [get_full_name $inst]
    if {![string match u_bank_gate* $name]} continue
    set times [arrival_of [get_pins $name/CLK] clk]
    if {$times ne ""} { puts $report [format "%s/CLK %.1f" $name [expr {[tcl::mathop::+ {*}$times] / 2.0}]] }
}
puts $report "clock gates in the design: [llength $gates]"
puts $report ""

puts $report "register and memory clock pins: $checked, of which [llength $unclocked] are reached by no clock"
if {[llength $unclocked]} {
    foreach name [lrange [lsort $unclocked] 0 19] { puts $report "  $name" }
    puts $report ""
}
close $report

set out $::env(FLAT_REPORT).tmp
report_clock_latency -digits 1 >> $out
report_clock_skew -setup -digits 1 >> $out
report_clock_skew -hold -digits 1 >> $out
report_parasitic_annotation >> $out
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format full_clock_expanded -digits 1 >> $out
report_checks -path_delay min -group_path_count $path_count -sort_by_slack -format full_clock_expanded -digits 1 >> $out
file rename -force $out $::env(FLAT_REPORT)
