# spine, channel and bank rows of the placed outline, in um
proc top_geometry {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} break
    }
    set bank [[ord::get_db] findMaster tmu_bank]
    set row_pair [expr {2.0 * [$site getHeight] / $dbu}]
    set die [$block getDieArea]
    set side [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
    set bank_width [expr {[$bank getWidth] / double($dbu)}]
    set bank_height [expr {[$bank getHeight] / double($dbu)}]
    # banks start on every fourth row pair, where their M4 pins meet the top's tracks
    set pairs [expr {int(floor($::env(CHANNEL_MAX) / $row_pair + 1e-6))}]
    while {$pairs % 4 != 2} { incr pairs -1 }
    set channel [expr {$pairs * $row_pair}]
    set grid [expr {4 * $row_pair}]
    set south [expr {floor(($side - 2 * $bank_height - $channel) / 2 / $grid + 1e-6) * $grid}]
    dict create side $side bank_width $bank_width bank_height $bank_height channel $channel \
        south $south north [expr {$south + $bank_height + $channel}] \
        spine_left $bank_width spine_right [expr {$side - $bank_width}] \
        channel_bottom [expr {$south + $bank_height}] channel_top [expr {$south + $bank_height + $channel}]
}
