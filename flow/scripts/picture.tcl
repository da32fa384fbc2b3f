# openroad -exit picture.tcl, with PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# about 1,000 pixels along the longer side, to keep the committed picture small
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
# The top's supply mesh on M8 and M9 would hide everything below it, so its
# wires leave the picture's copy of the design.
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $::env(PICTURE_HIDE)} { odb::dbSBox_destroy $box }
            }
        }
    }
}
save_image -resolution [expr {$longer / 1000.0}] $::env(PICTURE_PNG)
