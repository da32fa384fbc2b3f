# The functional patch of release 1.1 on the released routed top: cells of
# the patched netlist that the layout lacks are added near their fan-in,
# moved pins are rewired, dead cells are swept, new flops join the scan chain
# and the gated clock tree, and only the touched nets are routed again.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_IN)
source $::env(MIRROR_EDITS)

set out $::env(ECO_OUT)
set db [ord::get_db]
set block [ord::get_db_block]

proc barred {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# start state of every cell and net
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}

# filler cells out; decaps are cells of the released layout and stay
foreach inst [$block getInsts] {
    if {[barred [[$inst getMaster] getName] $::env(FILL_CELLS)]} { odb::dbInst_destroy $inst }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 970 "mirror patch: no instance $name in the layout" }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# A start net of the patch is the layout's net of that name, else the net on its driver.
# Synthesis left one tie cell of each value, and the scan swap removed those
# with no load, so a missing tie cell is made again.
set tie_nets [dict create]
proc start_net {name} {
    global patch_drivers tie_nets block db
    if {![dict exists $patch_drivers $name]} { utl::error FLW 971 "mirror patch: no driver known for start net $name" }
    lassign [dict get $patch_drivers $name] inst pin loads
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {$inst eq ""} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} { utl::error FLW 972 "mirror patch: no port $pin" }
        return [$bterm getNet]
    }
    set found [$block findInst $inst]
    if {$found eq "NULL"} {
        if {[regexp {^_\d+_$} $inst] && [dict exists $tie_nets $pin]} { return [dict get $tie_nets $pin] }
        if {[regexp {^_\d+_$} $inst] && $pin in {H L}} {
            set master [$db findMaster [expr {$pin eq "H" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create $block $master mirror_tie_$pin]
            set net [odb::dbNet_create $block mirror_tie_net_$pin]
            [$tie findITerm $pin] connect $net
            dict set tie_nets $pin $net
            return $net
        }
        # the flow took the driver out (a buffer, say): a load still on the net tells where it went
        foreach load $loads {
            lassign $load load_inst load_pin
            set other [$block findInst $load_inst]
            if {$other eq "NULL" || [$other findITerm $load_pin] eq "NULL"} continue
            set net [[$other findITerm $load_pin] getNet]
            if {$net ne "NULL"} {
                utl::info FLW 989 "mirror patch: start net $name taken from the load $load_inst/$load_pin"
                return $net
            }
        }
        utl::error FLW 973 "mirror patch: the driver $inst of start net $name is not in the layout, nor are its loads"
    }
    set net [[$found findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 974 "mirror patch: $inst/$pin drives no net" }
    return $net
}

# An output port with a new driver keeps its net and any port buffer: the
# first cell back from the port that is not a buffer loses its output.
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 975 "mirror patch: no port $port" }
    set net [$bterm getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            $driver disconnect
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

set new_nets [dict create]
foreach name $patch_new_nets { dict set new_nets $name [odb::dbNet_create $block $name] }
set port_nets [dict create]
foreach port $patch_ports { dict set port_nets $port [port_net $port] }

proc resolve {ref} {
    global new_nets port_nets
    lassign $ref kind name
    switch $kind {
        start { return [start_net $name] }
        new { return [dict get $new_nets $name] }
        port { return [dict get $port_nets $name] }
    }
    utl::error FLW 976 "mirror patch: unknown net reference $ref"
}

# Look every start net up before anything is removed, since a removed cell
# can be the driver that names one.
set resolved [dict create]
foreach item $patch_added {
    foreach {pin ref} [lindex $item 3] { if {[lindex $ref 0] eq "start"} { dict set resolved $ref [resolve $ref] } }
}
foreach item $patch_rewire {
    set ref [lindex $item 2]
    if {[lindex $ref 0] eq "start"} { dict set resolved $ref [resolve $ref] }
}
proc net_for {ref} {
    global resolved
    if {[dict exists $resolved $ref]} { return [dict get $resolved $ref] }
    return [resolve $ref]
}

# dead cells of the start netlist, and the buffers that only they fed
set swept 0
set suspects {}
foreach name $patch_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 977 "mirror patch: cell $name to remove is not in the layout" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend suspects [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    incr swept
}

# new cells; a new flop is a scan flop of the same drive and flavor
set enable [[$block findBTerm scan_en] getNet]
set added {}
set added_names [dict create]
set flops {}
foreach item $patch_added {
    lassign $item name cell named pins
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $cell -> drive vt]} {
        set cell SDFHx${drive}_ASAP7_75t_$vt
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 978 "mirror patch: no cell $cell" }
    # the layout keeps the brackets of a register's name escaped, as its netlist reader does
    if {$named} { set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name] }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { utl::error FLW 979 "mirror patch: cannot make $name" }
    foreach {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { utl::error FLW 980 "mirror patch: $cell has no pin $pin" }
        $iterm connect [net_for $ref]
    }
    if {[string match SDFH* $cell]} {
        [$inst findITerm SE] connect $enable
        lappend flops $inst
    }
    # as at the scan swap, a clock gate's test enable is scan_en
    if {[string match ICG* $cell]} {
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $enable
    }
    lappend added $inst
    dict set added_names $name 1
}

# pins of kept cells that move to another net
foreach item $patch_rewire {
    lassign $item name pin ref
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 981 "mirror patch: $name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { lappend suspects [$iterm getNet] }
    $iterm disconnect
    $iterm connect [net_for $ref]
}

# sweep cells whose outputs no longer reach a load, back through the fan-in
while {[llength $suspects]} {
    set next {}
    foreach net [lsort -unique $suspects] {
        if {[catch {$net getName}]} continue
        if {[llength [$net getBTerms]] > 0} continue
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads > 0} continue
        set driver [driver_of $net]
        if {$driver eq ""} {
            if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]} continue
        if {[dict exists $added_names [$inst getName]]} {
            utl::warn FLW 990 "mirror patch: new cell [$inst getName] drives no load on [$net getName]"
            continue
        }
        set other 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set other 1 }
        }
        if {$other} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        incr swept
    }
    set suspects $next
}
utl::info FLW 982 "mirror patch: [llength $added] cells added, [llength $flops] of them flops, $swept removed"

# Each new cell starts at the mean place of the cells on its nets, nets of
# fewer than 40 pins only, so that clock, reset and enable nets pull nothing.
# New cells that sit behind other new cells take their places in later passes.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    # the last passes take nets of any size, for cells that see only wide ones
    set widest [expr {$pass < 6 ? 40 : 1000000}]
    foreach inst $added {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set others [$net getITerms]
            if {[llength $others] > $widest} continue
            foreach other $others {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $added_names [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} continue
                lassign [centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} { utl::error FLW 983 "mirror patch: no place found for [$inst getName]" }
}

# A new flop goes where its clock is: to the mean place of the sinks of the
# leaf of its gated tree that lies nearest to the place that its data gave
# it. Placed by its data alone, a flop could sit 100 um and more from the
# buffer that drives its leaf, and that wire broke the clock slew limit.
# The other new cells then take their places again, between the flops.
proc clock_leaves {net {depth 0}} {
    set found {}
    if {$depth > 12} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[clock_leaves [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}
proc nearest_leaf {flop} {
    global added_names
    set best ""
    lassign [centre $flop] fx fy
    foreach leaf [clock_leaves [[$flop findITerm CLK] getNet]] {
        if {[dict exists $added_names [$leaf getName]]} continue
        lassign [centre $leaf] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf $distance] }
    }
    if {$best eq ""} { utl::error FLW 984 "mirror patch: no flop shares the clock of [$flop getName]" }
    return [lindex $best 0]
}
set flop_moves {}
foreach flop $flops {
    set leaf_net [[[nearest_leaf $flop] findITerm CLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$leaf_net getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $added_names [$sink getName]]} continue
        lassign [centre $sink] x y
        lappend xs $x
        lappend ys $y
    }
    lassign [centre $flop] fx fy
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    lappend flop_moves [expr {(abs($x - $fx) + abs($y - $fy)) / double([$block getDbUnitsPerMicron])}]
    $flop setLocation $x $y
}
set flop_moves [lsort -real $flop_moves]
utl::info FLW 991 [format "mirror patch: %d new flops moved to their clock leaves, median %.1f um, largest %.1f um" \
    [llength $flop_moves] [lindex $flop_moves [expr {[llength $flop_moves] / 2}]] [lindex $flop_moves end]]
set placed [dict create]
foreach flop $flops { dict set placed [$flop getName] 1 }
for {set pass 0} {$pass < 8} {incr pass} {
    set widest [expr {$pass < 6 ? 40 : 1000000}]
    foreach inst $added {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set others [$net getITerms]
            if {[llength $others] > $widest} continue
            foreach other $others {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $added_names [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} continue
                lassign [centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            dict set placed [$inst getName] 1
        }
    }
}

# Unchanged cells are LOCKED while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# A new flop takes the clock net of the nearest flop on the same gated clock,
# so that it joins a leaf of the existing tree and not its root.
set moved_clocks 0
foreach flop $flops {
    set pin [$flop findITerm CLK]
    set root [$pin getNet]
    set leaf_net [[[nearest_leaf $flop] findITerm CLK] getNet]
    if {$leaf_net ne $root} {
        $pin disconnect
        $pin connect $leaf_net
        incr moved_clocks
    }
}
utl::info FLW 985 "mirror patch: $moved_clocks new flops moved from a gate's output to a leaf of its tree"

# Each new flop joins the chain after the nearest flop whose scan output feeds
# another flop's scan input directly, on the same clock.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set next ""
        foreach name {CLK A} { if {[$cell findITerm $name] ne "NULL"} { set next [[$cell findITerm $name] getNet]; break } }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $added_names [$inst getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend links [list $inst $iterm [clock_root $inst]]
            break
        }
    }
}
set stitched 0
foreach flop $flops {
    set domain [clock_root $flop]
    lassign [centre $flop] fx fy
    set best ""
    foreach link $links {
        lassign $link from to root
        if {$root ne $domain} continue
        lassign [centre $from] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $link $distance] }
    }
    if {$best eq ""} { utl::error FLW 986 "mirror patch: no chain link on the clock of [$flop getName]" }
    lassign [lindex $best 0] from to root
    set index [lsearch -exact $links [lindex $best 0]]
    $to disconnect
    $to connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect [[$from findITerm QN] getNet]
    # the new flop now feeds the old link's scan input, and the link from the old flop is used up
    set links [lreplace $links $index $index [list $flop $to $root]]
    incr stitched
}
utl::info FLW 987 "mirror patch: $stitched new flops stitched into the chain"

# cells whose master, place or orientation changed, and new cells
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        dict set changed $name 1
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        dict set changed $name 1
    }
}

# touched nets: a pin of a changed cell, or a pin list that differs from the start
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set hit [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
    if {!$hit} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} { set hit 1; break }
        }
    }
    if {$hit} { lappend touched $net }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 988 "mirror patch: [dict size $changed] cells new or changed, [llength $touched] nets touched"
global_route -end_incremental
set record [open $out.touched.txt w]
foreach net $touched { puts $record [$net getName] }
close $record

detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $out.antennas.txt]} {
    repair_antennas
    detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out.odb
