# The die is square. Its height is the two bank rows and the channel between
# them, and the spine takes the width that the four banks leave. Where that
# spine is narrower than the descriptor memory with its halos, or gives the
# top's cells more than their utilization, it is widened and the die grows
# with it, the banks staying centred on the channel.

# the floorplan step already resizes, so the barred cells must be known here
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_pair [expr {2.0 * [$site getHeight] / $dbu}]
set step [expr {4.0 * [$site getWidth] / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo
proc size_of {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set cell_area 0.0
set memories 0.0
set banks 0
set descriptor_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [size_of $master] width height
    if {[$master getName] eq "tmu_bank"} {
        incr banks
        lassign [list $width $height] bank_width bank_height
    } elseif {[$master isBlock]} {
        set memories [expr {$memories + ($width + 2 * $halo) * ($height + 2 * $halo)}]
        if {[$master getName] eq "fakeram7_64x256"} { set descriptor_width $width }
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
if {$banks != 4} { utl::error FLW 903 "top outline: expected four banks, found $banks" }

set pairs [expr {int(floor($::env(CHANNEL_MAX) / $row_pair + 1e-6))}]
while {$pairs % 4 != 2} { incr pairs -1 }
set channel [expr {$pairs * $row_pair}]
set column [expr {2 * $bank_height + $channel}]
set spine [expr {floor(($column - 2 * $bank_width) / $step + 1e-6) * $step}]
set least [expr {ceil(($descriptor_width + 2 * $halo) / $step) * $step}]
if {$spine < $least} { set spine $least }
while 1 {
    set side [expr {ceil((2 * $bank_width + $spine) / $row_pair) * $row_pair}]
    set side [expr {max($side, $column)}]
    set free [expr {$side * $side - 4 * $bank_width * $bank_height - $memories}]
    if {$cell_area / $free <= $::env(TOP_MAX_UTILIZATION)} break
    set spine [expr {$spine + $step}]
}

# The frozen outline holds the side that the derivation gave. A netlist that
# no longer fits it at the utilization stops the floorplan.
if {[info exists ::env(TOP_SIDE)] && $::env(TOP_SIDE) ne ""} {
    if {$::env(TOP_SIDE) < $side - 1e-6} {
        utl::error FLW 905 [format "top outline: the frozen side of %.3f um is below the %.3f um that the netlist needs" $::env(TOP_SIDE) $side]
    }
    set side $::env(TOP_SIDE)
    set free [expr {$side * $side - 4 * $bank_width * $bank_height - $memories}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $side $side]
set ::env(CORE_AREA) $::env(DIE_AREA)
utl::info FLW 904 [format "top outline: bank %.3f x %.3f um, column %.3f um, spine %.3f um (least %.3f), die %.3f um square, cells %.1f um2, start utilization %.3f" \
    $bank_width $bank_height $column [expr {$side - 2 * $bank_width}] $least $side $cell_area [expr {$cell_area / $free}]]
