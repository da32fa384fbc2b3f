# openroad -exit picture.tcl, with PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# about 1,000 pixels along the longer side, to keep the committed picture small
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 1000.0}] $::env(PICTURE_PNG)
