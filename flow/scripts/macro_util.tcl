# orientation of a memory whose pins must face the given side (left or right)
proc pins_facing {master side} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            set box [$mpin getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
    }
    set on_left [expr {$sum / $count < [$master getWidth] / 2.0}]
    if {($side eq "left") == $on_left} { return R0 }
    return MY
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

proc place_memory {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::info FLW 910 [format "%s (%s) at %.3f %.3f to %.3f %.3f, %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

