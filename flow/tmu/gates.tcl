source $::env(FLOW_DIR)/scripts/short_rows.tcl

# each bank's clock gate is sized up to drive the bank's whole tree, and stands
# in the first free sites beside the bank's clock pin, after the taps
proc place_bank_gates {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round(0.432 * $dbu)}]
    foreach bank [$block getInsts] {
        if {[[$bank getMaster] getName] ne "tmu_bank"} continue
        set net [[$bank findITerm clk] getNet]
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
        }
        if {$gate eq ""} { utl::error FLW 940 "no clock gate drives [$bank getName]/clk" }
        set large [[ord::get_db] findMaster $::env(BANK_GATE_CELL)]
        if {[[$gate getMaster] getName] ne $::env(BANK_GATE_CELL)} { $gate swapMaster $large }
        set pin [[$bank findITerm clk] getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set east [expr {[$pin xMin] >= ([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2}]
        set best ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
            set gap [expr {$east ? [$box xMin] - [$pin xMax] : [$pin xMin] - [$box xMax]}]
            if {$gap >= 0 && ($best eq "" || $gap < [lindex $best 0])} { set best [list $gap $row] }
        }
        if {$best eq ""} { utl::error FLW 941 "no row beside [$bank getName]/clk" }
        set row [lindex $best 1]
        set box [$row getBBox]
        set site [expr {[[$row getSite] getWidth]}]
        set taps 0
        foreach inst [$block getInsts] {
            if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
            set tap [$inst getBBox]
            if {[$tap yMin] == [$box yMin] && [$tap xMin] <= [$box xMax] && [$tap xMax] >= [$box xMin]} {
                if {$east && [$tap xMin] == [$box xMin]} { set taps [$tap xMax] }
                if {!$east && [$tap xMax] == [$box xMax]} { set taps [$tap xMin] }
            }
        }
        set width [[$gate getMaster] getWidth]
        if {$east} {
            set x [expr {max($taps, [$box xMin]) + $margin}]
        } else {
            set x [expr {($taps ? $taps : [$box xMax]) - $margin - $width}]
        }
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        $gate setOrient [$row getOrient]
        $gate setLocation $x [$box yMin]
        $gate setPlacementStatus FIRM
        utl::info FLW 942 [format "%s at %.3f %.3f beside %s/clk" [$gate getName] [expr {$x / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [$bank getName]]
    }
}
place_bank_gates
