source $::env(FLOW_DIR)/scripts/macro_util.tcl
source $::env(FLOW_DIR)/tmu/geometry.tcl
set g [top_geometry]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo

# banks 2x2 around the spine: the north west copy as drawn, the others mirrored
# so that every pin edge faces the spine next to the channel
set places [list \
    [list 0 [dict get $g north] R0] \
    [list [dict get $g spine_right] [dict get $g north] MY] \
    [list 0 [dict get $g south] MX] \
    [list [dict get $g spine_right] [dict get $g south] R180]]
set banks [macros_of tmu_bank]
foreach inst $banks {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index] || $index > 3} {
        utl::error FLW 911 "no bank number in [$inst getName]"
    }
    lassign [lindex $places $index] x y orientation
    place_memory $inst $x $y $orientation
}

# descriptor cache at the north end of the spine, pins toward the spine's east side
set descriptor [lindex [macros_of fakeram7_64x256] 0]
set master [$descriptor getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set centre [expr {([dict get $g spine_left] + [dict get $g spine_right]) / 2}]
set x [expr {$centre - $width / 2}]
set top [dict get $g side]
place_memory $descriptor $x [expr {$top - $height}] [pins_facing $master right]

# tap queue south of the footprint and sequencer logic, side by side with
# their pins facing out to the spine's two sides
set queues [macros_of fakeregfile_128x64]
set master [[lindex $queues 0] getMaster]
set queue_width [expr {[$master getWidth] / double($dbu)}]
set queue_height [expr {[$master getHeight] / double($dbu)}]
set y [expr {$top - $height - $::env(SEQUENCER_ROWS_UM) - $queue_height}]
place_memory [lindex $queues 0] [expr {$centre - $halo - $queue_width}] $y [pins_facing $master left]
place_memory [lindex $queues 1] [expr {$centre + $halo}] $y [pins_facing $master right]

# The rows north and south of the banks reach the spine only over horizontal
# tracks, and global routing overflowed where they meet it (run
# top-route-2). The last 6 um of each strip beside the spine is kept free of
# cells in global placement, so that those tracks serve the wires that cross.
set keep_out 6.0
set strips [list \
    [list [expr {[dict get $g bank_width] - $keep_out}] [dict get $g spine_left]] \
    [list [dict get $g spine_right] [expr {[dict get $g spine_right] + $keep_out}]]]
foreach strip $strips {
    lassign $strip x1 x2
    foreach band [list [list 0 [dict get $g south]] [list [expr {[dict get $g north] + [dict get $g bank_height]}] $top]] {
        lassign $band y1 y2
        set blockage [odb::dbBlockage_create [ord::get_db_block] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        $blockage setSoft
    }
}
