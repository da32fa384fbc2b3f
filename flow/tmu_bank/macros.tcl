source $::env(FLOW_DIR)/scripts/macro_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# texel data in one column on the outer (west) edge, pins toward the logic
set data [macros_of fakeram_256x64]
set orientation [pins_facing [[lindex $data 0] getMaster] right]
set height [expr {[[[lindex $data 0] getMaster] getHeight] / double($dbu)}]
place_memory [lindex $data 0] $left [expr {$top - $height}] $orientation
place_memory [lindex $data 1] $left $bottom $orientation

# tags on the pin edge, just north of the pin band, pins toward the logic
set tag [lindex [macros_of fakeram_32x46] 0]
set master [$tag getMaster]
set tag_x [expr {$right - [$master getWidth] / double($dbu)}]
set tag_y [expr {$bottom + $::env(BANK_PIN_BAND) * ($top - $bottom) + [lindex $::env(MACRO_PLACE_HALO) 1]}]
place_memory $tag $tag_x $tag_y [pins_facing $master left]

