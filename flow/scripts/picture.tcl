# openroad -exit picture.tcl, with PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -resolution 0.1 $::env(PICTURE_PNG)
