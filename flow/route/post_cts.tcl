proc is_clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# whether the net reaches the clock port through buffers and inverters alone
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "" || [is_clock_gate [$driver getInst]]} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# leaves of the tree that clock registers straight, with their drivers' places
proc register_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq "" || [is_clock_gate [$driver getInst]]} continue
        set flops 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops }
        }
        if {$flops && [ungated $net]} { lappend leaves [list $net {*}[$driver getAvgXY]] }
    }
    return $leaves
}

# Each memory gets a leaf of its own: the tree's strongest buffer at its clock
# pin, fed from the level above the nearest register leaf. Its 25 fF pin then
# does not slow the registers of that leaf, and it is clocked about 10 ps
# before them (fast corner). Its inputs need 50 ps of hold, and its read data
# gains the time that its inputs lose.
set leaves [register_leaves]
if {[llength $::detached_clock_pins] && ![llength $leaves]} {
    utl::error FLW 941 "no ungated leaf of the register tree for the macro clock pins"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach iterm $::detached_clock_pins {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net found lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    lassign $best leaf distance
    set driver [[driver_of $leaf] getInst]
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    set feed [[$driver findITerm A] getNet]
    set parent [driver_of $feed]
    if {$parent ne "" && [[$parent getInst] findITerm A] ne "NULL"} { set feed [[[$parent getInst] findITerm A] getNet] }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 942 [format "%s/%s on %s, fed from %s, above %s %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [$feed getName] [$driver getName] [expr {$distance / double($dbu)}]]
    incr count
}
global_connect
detailed_placement

# port budgets against the built tree, then setup and hold repair
set ::clock_tree_built 1
source $::env(TMU_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
