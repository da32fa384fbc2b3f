# The core is as tall as the two data memories stacked with a halo between
# them, in whole row pairs so that mirrored copies keep their rails. The count
# of row pairs is 2 more than a multiple of 4, so that the M4 pins of a copy
# mirrored about the x axis fall on the top's tracks too. The width gives the
# standard cells the starting utilization of the core less the memories and
# their halos.

# the floorplan step already resizes, so the barred cells must be known here
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_pair [expr {2.0 * [$site getHeight] / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo

set cell_area 0.0
set data {}
set tag {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    switch -glob [$master getName] {
        fakeram_256x64 { lappend data $size }
        fakeram_32x46 { lappend tag $size }
        default { if {![$master isBlock]} { set cell_area [expr {$cell_area + [lindex $size 0] * [lindex $size 1]}] } }
    }
}
if {[llength $data] != 2 || [llength $tag] != 1} {
    utl::error FLW 901 "bank outline: expected two data memories and one tag memory, found [llength $data] and [llength $tag]"
}
lassign [lindex $data 0] data_width data_height
lassign [lindex $tag 0] tag_width tag_height

set pairs [expr {int(ceil((2 * $data_height + $halo) / $row_pair - 1e-6))}]
while {$pairs % 4 != 2} { incr pairs }
set height [expr {$pairs * $row_pair}]
set blocked [expr {($data_width + $halo) * $height + ($tag_width + $halo) * ($tag_height + 2 * $halo)}]
set free [expr {$cell_area / $::env(START_UTILIZATION)}]
set width [expr {ceil(($free + $blocked) / $height / (4 * $site_width)) * 4 * $site_width}]

# a strip east of the core keeps the pins clear of the grid's stripes
set ::env(CORE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + $::env(PIN_MARGIN)}] $height]
utl::info FLW 902 [format "bank outline: cells %.1f um2, blocked %.1f um2, core %.3f x %.3f um, start utilization %.3f" \
    $cell_area $blocked $width $height [expr {$cell_area / ($width * $height - $blocked)}]]
