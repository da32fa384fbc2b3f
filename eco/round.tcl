# One round of the ECO on a routed database: barred cells out, timing
# repaired on the updated extraction with the unchanged cells held in place,
# and only the touched nets routed again.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_IN)

# The flow's own mode leaves the scan enable free, so shift paths get their
# hold repair beside the functional ones. At the top, shift mode alone times
# the hold of the crossings between the core and fabric clocks, so a round
# may take the constraints of a sign-off mode instead.
if {$::env(ECO_MODE) ne "flow"} { set ::env(SIGNOFF_MODE) $::env(ECO_MODE) }
set ::clock_tree_built 1
read_sdc $::env(TMU_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

set out $::env(ECO_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# barred cells
set stream [open $::env(ECO_BANNED)]
set banned [split [string trim [read $stream]]]
close $stream
if {![llength $banned]} { utl::error FLW 961 "empty list of banned cells: $::env(ECO_BANNED)" }
set dont_use [concat $::env(DONT_USE_CELLS) $banned]
set_dont_use $dont_use

proc barred {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc family {name} {
    regexp {^([A-Za-z0-9]+?)x[0-9]} $name -> base
    return [expr {[info exists base] ? $base : $name}]
}

proc flavor {name} { lindex [split $name _] end }

proc signature {lib_cell} {
    set pins {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        lappend pins [list [get_property $pin name] [get_property $pin direction] [get_property $pin function]]
    }
    return [lsort $pins]
}

# An allowed cell of the same family, pins and functions, in the same flavor
# where one is allowed and nearest in area. The flow's own bars are dropped
# only where nothing else is left.
proc replacement {name banned dont_use} {
    set cell [lindex [get_lib_cells */$name] 0]
    set wanted [signature $cell]
    set area [get_property $cell area]
    foreach bars [list $dont_use $banned] {
        set best ""
        foreach candidate [get_lib_cells */[family $name]x*] {
            set candidate_name [get_property $candidate name]
            if {[lsearch -exact $banned $candidate_name] >= 0 || [barred $candidate_name $bars]} continue
            if {[family $candidate_name] ne [family $name] || [signature $candidate] ne $wanted} continue
            set distance [expr {abs([get_property $candidate area] - $area) + ([flavor $candidate_name] ne [flavor $name])}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate_name $distance] }
        }
        if {$best ne ""} { return [lindex $best 0] }
    }
    return ""
}

# start state of every cell and net
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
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

set found {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $banned $master] >= 0} { lappend found [list [$inst getName] $master] }
}
set record [open $out.banned.txt w]
puts $record "banned_found [llength $found]"
foreach item $found {
    lassign $item name master
    set new [replacement $master $banned $dont_use]
    if {$new eq ""} {
        close $record
        utl::error FLW 962 "$name: no allowed cell has the function of $master"
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
    puts $record "$name $master $new"
}
close $record
utl::info FLW 963 "[llength $found] instances of banned cells found"

# One extraction with the updated rules serves both corners. The timer sees
# it only once it is read back as SPEF, for each corner by name.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
foreach corner {slow fast} { read_spef -corner $corner $out.spef }
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only the filler cells come out: remove_fillers would take the decaps too,
# and they are cells of the signed-off layout.
foreach inst [$block getInsts] {
    if {[barred [[$inst getMaster] getName] $::env(FILL_CELLS)]} { odb::dbInst_destroy $inst }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(ECO_REPAIR_TCL)

# cells whose master, place or orientation changed, and new cells
proc changed_cells {block start_cells} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $start_cells $name] master x y orient
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend changed $inst
        }
    }
    return $changed
}

# Unchanged cells are LOCKED while the new and resized ones are legalized,
# and go back to their own status after it.
set movable [changed_cells $block $start_cells]
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $movable $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed [changed_cells $block $start_cells]
set removed 0
foreach name [dict keys $start_cells] {
    set master [lindex [dict get $start_cells $name] 0]
    if {[$block findInst $name] eq "NULL" && ![barred $master $::env(FILL_CELLS)]} { incr removed }
}
utl::info FLW 964 "[llength $changed] cells new, resized or moved, $removed removed"

# Touched nets: a pin of a changed cell, or a pin list that differs from the start.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set hit [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
    if {!$hit} {
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $changed [$iterm getInst]] >= 0} { set hit 1; break }
        }
    }
    if {$hit} { lappend touched $net }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 965 "[llength $touched] nets touched"
global_route -end_incremental
set touched_record [open $out.touched.txt w]
foreach net $touched { puts $touched_record [$net getName] }
close $touched_record

detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $out.antennas.txt]} {
    repair_antennas
    detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out.odb
