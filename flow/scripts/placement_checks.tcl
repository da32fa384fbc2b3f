namespace eval placement_checks {
    variable finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    variable unmatched {}
    variable lookups 0
    variable sdc_file ""
}

# unconstrained endpoints
proc placement_checks::unconstrained_endpoints {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set lines [split $text \n]
    set at [lsearch -regexp $lines {There (is|are) [0-9]+ unconstrained endpoints?\.}]
    if {$at < 0} {
        if {[regexp -nocase {unconstrained} $text]} {
            error "unreadable report of check_setup: [string range $text 0 200]"
        }
        return {0 0}
    }

    # The warning gives the count and -verbose lists one pin a line below it.
    # Both must agree, so that a change in the report's layout fails here.
    regexp {There (?:is|are) ([0-9]+) unconstrained} [lindex $lines $at] -> count
    set pins {}
    foreach line [lrange $lines $at+1 end] {
        if {![regexp {^\s+(\S+)\s*$} $line -> pin]} break
        lappend pins $pin
    }
    if {[llength $pins] != $count} {
        error "check_setup gives $count unconstrained endpoints and lists [llength $pins]"
    }

    # check_setup also lists a pin that only a set_max_delay times, such as a
    # reset synchronizer's input, which has a finite setup slack
    set open {}
    set delayed 0
    foreach pin $pins {
        set object [get_ports -quiet $pin]
        if {![llength $object]} { set object [get_pins -quiet $pin] }
        if {[llength $object] != 1} { error "cannot find endpoint $pin" }
        if {[get_property $object slack_max] ne "INF"} {
            incr delayed
        } else {
            lappend open $pin
        }
    }
    foreach pin [lrange $open 0 19] {
        utl::warn FLW 951 "unconstrained endpoint $pin"
    }
    if {[llength $open] > 20} {
        utl::warn FLW 951 "and [expr {[llength $open] - 20}] more unconstrained endpoints"
    }
    return [list [llength $open] $delayed]
}

# sdc lookups that match nothing
proc placement_checks::finder {name arguments} {
    variable sdc_file
    variable unmatched
    variable lookups
    set original ::placement_checks::original_$name
    set found [uplevel 2 [list $original {*}$arguments]]

    # Only lookups written in the level's SDC count. Its helpers and the
    # constraint commands themselves make lookups of their own.
    set frame [info frame -2]
    if {[uplevel 2 { namespace current }] ne "::placement_checks::sdc" ||
        ![dict exists $frame file] || [file normalize [dict get $frame file]] ne $sdc_file ||
        ![regexp {^\s*(\S+)} [dict get $frame cmd] -> command] || $command ne $name} {
        return $found
    }
    set line [dict get $frame line]
    incr lookups

    set flags {}
    set patterns {}
    set objects 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-filter -of_objects -hsc -libraries}} {
            if {$word eq "-of_objects"} { set objects 1 }
            lappend flags $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            if {$word ne "-quiet"} { lappend flags $word }
        } else {
            lappend patterns {*}$word
        }
    }

    # each pattern on its own, since one that matches hides one that doesn't
    if {$objects || ![llength $patterns]} {
        if {![llength $found]} { lappend unmatched "line $line: $name $arguments" }
        return $found
    }
    foreach pattern $patterns {
        if {![llength [uplevel 2 [list $original -quiet {*}$flags [list $pattern]]]]} {
            lappend unmatched "line $line: $name $pattern"
        }
    }
    return $found
}

proc placement_checks::unmatched_constraints {} {
    variable finders
    variable unmatched
    variable lookups
    variable sdc_file
    if {[info exists ::env(TMU_SDC)]} {
        set sdc_file $::env(TMU_SDC)
    } elseif {[info exists ::env(SDC_FILE)]} {
        set sdc_file $::env(SDC_FILE)
    } else {
        error "neither TMU_SDC nor SDC_FILE is set"
    }
    set sdc_file [file normalize $sdc_file]
    if {![file readable $sdc_file]} { error "cannot read $sdc_file" }
    set unmatched {}
    set lookups 0

    # The SDC is read once more with its lookups wrapped. In the flow its
    # constraints are the ones already loaded, so applying them again changes
    # no timing. Its variables go to a namespace of their own.
    foreach name $finders {
        rename ::$name ::placement_checks::original_$name
        proc ::$name args "::placement_checks::finder $name \$args"
    }
    try {
        namespace eval ::placement_checks::sdc [list source $sdc_file]
    } finally {
        foreach name $finders {
            rename ::$name {}
            rename ::placement_checks::original_$name ::$name
        }
        namespace delete ::placement_checks::sdc
    }

    if {!$lookups} { error "no lookup of [file tail $sdc_file] was seen" }
    foreach item $unmatched {
        utl::warn FLW 952 "[file tail $sdc_file] $item matches nothing"
    }
    return [list [llength $unmatched] $lookups]
}

# macros and hardened blocks
proc placement_checks::illegal_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    if {![$tech hasManufacturingGrid]} { error "the technology gives no manufacturing grid" }
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set default_halo {0 0}
    if {[info exists ::env(MACRO_PLACE_HALO)]} {
        set default_halo [lmap value $::env(MACRO_PLACE_HALO) { expr {round($value * $dbu)} }]
    }
    if {[llength $default_halo] == 1} { lappend default_halo [lindex $default_halo 0] }

    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is $status"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach value [list {*}[$inst getLocation] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} {
                lappend faults "$name is off the manufacturing grid of [expr {double($grid) / $dbu}] um"
                break
            }
        }
    }

    # each pair once, against the halo of either
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set left [$halo xMin]; set bottom [$halo yMin]; set right [$halo xMax]; set top [$halo yMax]
        } else {
            lassign $default_halo left bottom
            set right $left
            set top $bottom
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        lassign [lindex $boxes $first] ax0 ay0 ax1 ay1 hx0 hy0 hx1 hy1
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            lassign [lindex $boxes $second] bx0 by0 bx1 by1 gx0 gy0 gx1 gy1
            set into_halo [expr {$ax0 < $gx1 && $gx0 < $ax1 && $ay0 < $gy1 && $gy0 < $ay1}]
            set into_other [expr {$bx0 < $hx1 && $hx0 < $bx1 && $by0 < $hy1 && $hy0 < $by1}]
            if {$into_halo || $into_other} {
                lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName] or its halo"
            }
        }
    }

    foreach fault $faults {
        utl::warn FLW 953 "macro $fault"
    }
    return [list [llength $faults] [llength $macros]]
}

# supply pins and grids
proc placement_checks::unconnected_supplies {} {
    set block [ord::get_db_block]
    set pins 0
    foreach inst [$block getInsts] {
        foreach mterm [[$inst getMaster] getMTerms] {
            set type [$mterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [[$inst findITerm [$mterm getName]] getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$pins < 20} {
                    utl::warn FLW 954 "supply pin [$inst getName]/[$mterm getName] is not on a [string tolower $type] net"
                }
                incr pins
            }
        }
    }

    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { lappend nets [$net getName] }
    }
    if {![llength $nets]} { error "the design has no supply net" }
    set grids 0
    foreach net $nets {
        if {[catch { check_power_grid -net $net } connected] || !$connected} {
            utl::warn FLW 954 "supply net $net is not connected throughout"
            incr grids
        }
    }
    return [list $pins $grids [llength $nets]]
}

proc placement_checks::run {} {
    set failed {}
    foreach {label command} {
        "unconstrained endpoints" unconstrained_endpoints
        "unmatched constraints" unmatched_constraints
        "illegal macros" illegal_macros
        "unconnected supplies" unconnected_supplies
    } {
        if {[catch { placement_checks::$command } result]} {
            utl::warn FLW 955 "placement check $label could not run: $result"
            utl::info FLW 950 "placement check $label: not run"
            lappend failed $label
            continue
        }
        switch $command {
            unmatched_constraints {
                lassign $result count lookups
                utl::info FLW 950 "placement check $label: $count of $lookups lookups"
            }
            unconstrained_endpoints {
                lassign $result count delayed
                utl::info FLW 950 "placement check $label: $count ($delayed more timed only by a path delay)"
            }
            illegal_macros {
                lassign $result count macros
                utl::info FLW 950 "placement check $label: $count ($macros macros)"
            }
            unconnected_supplies {
                lassign $result pins grids nets
                set count [expr {$pins + $grids}]
                utl::info FLW 950 "placement check $label: $count (supply pins off their net $pins, broken supply nets $grids of $nets)"
            }
        }
        if {$count} { lappend failed $label }
    }

    if {[llength $failed]} {
        utl::error FLW 956 "placement checks failed: [join $failed {, }]"
    }
    utl::info FLW 957 "placement checks passed"
}

placement_checks::run
