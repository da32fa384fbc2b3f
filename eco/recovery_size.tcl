# Sizing step of the power recovery, sourced by an ECO round in place of its
# repair. Each cell with setup slack to spare takes the smallest allowed cell
# of its family and pins, or a slower flavor, that keeps setup through it at
# the margin and hold of every path from its drivers at the hold margin.
# Clock tree, clock gates, port buffers, tie cells and flops keep their cells,
# as do the cells that shift mode alone constrains (RECOVERY_PROTECT) and the
# cells that load them.
set setup_floor $::env(ECO_SETUP_MARGIN)
set hold_floor $::env(ECO_HOLD_MARGIN)
set guard $::env(RECOVERY_SIZE_GUARD)
set stream [open $::env(RECOVERY_PROTECT)]
set protected [dict create]
foreach name [split [string trim [read $stream]]] { dict set protected $name 1 }
close $stream
set start_margin [expr {$setup_floor + $::env(RECOVERY_SIZE_START)}]
set limit [expr {[info exists ::env(RECOVERY_SIZE_LIMIT)] ? $::env(RECOVERY_SIZE_LIMIT) : 0}]

proc kept {name master} {
    foreach pattern {clkbuf_* clkload* *clockgate* port_buffer* input* output*} {
        if {[string match $pattern $name]} { return 1 }
    }
    foreach pattern {SDF* DFF* DLL* DHL* ICG* TIE* FILLER* DECAP* TAPCELL* fake* tmu_bank*} {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc strength {master} {
    regexp {^[A-Za-z0-9]+?x([0-9p]+)f?_} $master -> size
    return [string map {p .} $size]
}

proc rank {flavor} { lsearch -exact {SL L R} $flavor }

proc worst_slack {pins side} {
    set result 1e30
    foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {$value ne "" && $value < $result} { set result $value }
    }
    return $result
}

# allowed cells of a family, with the same pins and functions
set options [dict create]
proc choices {master dont_use banned} {
    global options
    if {[dict exists $options $master]} { return [dict get $options $master] }
    set cell [lindex [get_lib_cells */$master] 0]
    set wanted [signature $cell]
    set area [get_property $cell area]
    set found {}
    foreach candidate [get_lib_cells */[family $master]x*] {
        set name [get_property $candidate name]
        if {$name eq $master || [lsearch -exact $banned $name] >= 0 || [barred $name $dont_use]} continue
        if {[family $name] ne [family $master] || [signature $candidate] ne $wanted} continue
        set smaller [expr {[get_property $candidate area] < $area - 1e-6}]
        set same [expr {abs([get_property $candidate area] - $area) < 1e-6}]
        set slower [expr {[rank [flavor $name]] > [rank [flavor $master]]}]
        set faster [expr {[rank [flavor $name]] < [rank [flavor $master]]}]
        if {$faster || !($smaller || ($same && $slower))} continue
        lappend found [list $name [strength $name] [rank [flavor $name]]]
    }
    # smallest first, then the slowest flavor
    set found [lsort -real -index 1 [lsort -integer -decreasing -index 2 $found]]
    set names [lmap item $found { lindex $item 0 }]
    dict set options $master $names
    return $names
}

proc driver_pins {inst} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] { lappend pins $driver }
    }
    return $pins
}

# Drivers of the banks' and memories' inputs keep their cells: a weaker edge
# into a block made the rounds buffer 928 nets after the first sizing run.
foreach macro [get_cells * -filter "is_macro == 1"] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set protected [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
}

# candidates, the most setup slack first
set candidates {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[kept $name $master] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
    if {[family $master] eq $master || [dict exists $protected $name]} continue
    set shielded 0
    foreach driver [driver_pins $inst] {
        if {[dict exists $protected [get_full_name [get_cells -of_objects $driver]]]} { set shielded 1 }
    }
    if {$shielded} continue
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {![llength $outputs]} continue
    set slack [worst_slack $outputs max]
    if {$slack < $start_margin || $slack > 1e20} continue
    lappend candidates [list $name $slack]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
utl::info FLW 970 "[llength $candidates] cells with over $start_margin ps of setup slack"

set record [open $out.sized.txt w]
set flavors {}
set changed 0
set tried 0
set started [clock seconds]
foreach item $candidates {
    if {$limit > 0 && $tried >= $limit} break
    lassign $item name
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set names [choices $master $dont_use $banned]
    if {![llength $names]} continue
    incr tried
    set pins [get_pins -quiet -of_objects $inst]
    set drivers [driver_pins $inst]
    foreach new $names {
        # a new size is routed again, so it keeps a guard for the new wires
        set same [expr {[family $new] eq [family $master] && [strength $new] == [strength $master]}]
        set extra [expr {$same ? 0 : $guard}]
        replace_cell $inst [lindex [get_lib_cells */$new] 0]
        if {[worst_slack $pins max] >= $setup_floor + $extra && [worst_slack $drivers max] >= $setup_floor
            && [worst_slack $pins min] >= $hold_floor + $extra && [worst_slack $drivers min] >= $hold_floor + $extra} {
            puts $record "$name $master $new"
            if {$same} { lappend flavors $name $new }
            incr changed
            break
        }
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
}
close $record

# A flavor has the same pins and obstructions as the cell it replaces, so its
# wires stay: the round takes it as unchanged and routes none of its nets.
foreach {name new} $flavors {
    set key [string map {\\ {}} $name]
    if {[dict exists $start_cells $key]} {
        dict set start_cells $key [lreplace [dict get $start_cells $key] 0 0 $new]
    }
}
utl::info FLW 975 "[expr {[llength $flavors] / 2}] of them change only their flavor and keep their wires"
utl::info FLW 971 "$changed of $tried cells sized down or to a slower flavor in [expr {[clock seconds] - $started}] s"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
