# Chains invert, since SDFH has only QN. Synchronizer stages stay together in
# data order, so that a first stage feeds only its own second stage.

# port whose clock reaches this pin, through buffers, inverters and gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} { if {[$inst findITerm $pin] ne "NULL"} { set next [$inst findITerm $pin]; break } }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# the flops that a net reaches through buffers and inverters
proc data_loads {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 3} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend found {*}[data_loads [$out getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# boustrophedon order over rows of the given pitch, starting at the south
proc snake {elements pitch} {
    set keyed {}
    foreach element $elements {
        lassign [dict get $element at] x y
        set row [expr {$y / $pitch}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $element]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc scan_stitch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # synchronizer groups and single flops, by clock domain
    set groups {}
    set singles {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [clock_source [$inst findITerm CLK]]
        set parts [split [$inst getName] ./]
        set index [lsearch -glob [lrange $parts 0 end-1] *sync*]
        if {$index >= 0} {
            dict lappend groups [list $domain [join [lrange $parts 0 $index] .]] $inst
        } else {
            dict lappend singles $domain $inst
        }
    }

    # each bit of a synchronizer runs stage by stage, so a first stage feeds
    # only its own second stage
    set elements {}
    dict for {key members} $groups {
        lassign $key domain name
        set heads {}
        foreach inst $members {
            set fed 0
            foreach other $members {
                if {$other ne $inst && $inst in [data_loads [[$other findITerm QN] getNet]]} { set fed 1 }
            }
            if {!$fed} { lappend heads $inst }
        }
        set used {}
        foreach head [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $heads] {
            set ordered [list $head]
            set current $head
            while 1 {
                set next ""
                foreach load [data_loads [[$current findITerm QN] getNet]] {
                    if {$load in $members && $load ni $ordered && $load ni $used} { set next $load; break }
                }
                if {$next eq ""} break
                lappend ordered $next
                set current $next
            }
            lappend used {*}$ordered
            dict lappend elements $domain [dict create at [centre $head] insts $ordered \
                in [$head findITerm SI] out [[lindex $ordered end] findITerm QN]]
        }
        foreach inst $members {
            if {$inst ni $used} { utl::error FLW 931 "scan stitch: [$inst getName] is in no stage order of $name" }
        }
    }
    dict for {domain members} $singles {
        foreach inst $members {
            dict lappend elements $domain [dict create at [centre $inst] insts [list $inst] \
                in [$inst findITerm SI] out [$inst findITerm QN]]
        }
    }

    # hardened partitions with their own chain
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set in [$inst findITerm scan_in]
        set out [$inst findITerm scan_out]
        if {$in eq "NULL" || $out eq "NULL"} continue
        set domain [clock_source [$inst findITerm clk]]
        dict lappend elements $domain [dict create at [centre $inst] insts [list $inst] in $in out $out]
    }

    # the core clock first, then the other domains
    set domains [lsort [dict keys $elements]]
    if {"clk" in $domains} { set domains [linsert [lsearch -all -inline -not -exact $domains clk] 0 clk] }
    set pitch [expr {int($::env(SCAN_ROW_PITCH) * $dbu)}]
    set chain {}
    foreach domain $domains { lappend chain {*}[snake [dict get $elements $domain] $pitch] }

    # partitions' scan ports and the scan_out port start free of the chain
    # that the RTL may have drawn between them
    foreach element $chain {
        foreach key {in out} {
            set iterm [dict get $element $key]
            set net [$iterm getNet]
            if {![[[$iterm getInst] getMaster] isBlock] || $net eq "NULL"} continue
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
    }
    set port_net [[$block findBTerm scan_out] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
            set used 0
            foreach other [$driver getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 } }
            if {!$used} { odb::dbInst_destroy $driver }
        }
    }

    # scan_in feeds the first element; every element feeds the next
    set source [[$block findBTerm scan_in] getNet]
    set count 0
    set flops 0
    foreach element $chain {
        set in [dict get $element in]
        if {[$in getNet] ne "NULL"} { $in disconnect }
        $in connect $source
        set insts [dict get $element insts]
        for {set k 1} {$k < [llength $insts]} {incr k} {
            set si [[lindex $insts $k] findITerm SI]
            set qn [[lindex $insts [expr {$k - 1}]] findITerm QN]
            if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block scan_chain_${count}_$k] }
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect [$qn getNet]
        }
        set out [dict get $element out]
        set source [$out getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block scan_chain_$count]
            $out connect $source
        }
        incr count
        incr flops [llength [dict get $element insts]]
    }

    # The last element reaches scan_out through an AND of its own, so that
    # scan_out stays low in functional operation: with test_mode where the
    # level has it, else with scan_en.
    set hold [$block findBTerm test_mode]
    if {$hold eq "NULL"} { set hold [$block findBTerm scan_en] }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] scan_out_gate]
    [$cell findITerm B] connect [$hold getNet]
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $port_net
    lassign [centre [lindex [dict get [lindex $chain end] insts] end]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED

    # the new cell joins the supply nets like every other
    global_connect

    utl::info FLW 930 "scan stitch: one chain of $count elements, $flops flops or partitions, domains [join $domains {, }]"
}

# a first placement gives the locations, unless one was made already
set block [ord::get_db_block]
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced] && [$inst isCore]} { set placed 0; break }
}
if {!$placed} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}
scan_stitch
