# Row pieces shorter than the tap reach, as beside a memory, keep no taps of
# their own, so they are removed with their end caps and hold no cells.
proc drop_short_rows {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set least [expr {$::env(NARROW_ROW_UM) * $dbu}]
    set dropped 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] >= $least} continue
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isCore]} continue
            set cell [$inst getBBox]
            if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbRow_destroy $row
        incr dropped
    }
    utl::info FLW 914 "dropped $dropped rows shorter than $::env(NARROW_ROW_UM) um"
}
drop_short_rows
