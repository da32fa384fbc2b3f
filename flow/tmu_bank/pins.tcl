# every signal pin on the east edge, in the band at its south end that faces
# the channel in u_bank0; the copies turn it toward the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {$::env(BANK_PIN_BAND) * ([$die yMax] - [$die yMin]) / double($dbu)}]
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signals [$bterm getName] }
}
set_io_pin_constraint -pin_names $signals -region right:0-[format %.3f $band]
