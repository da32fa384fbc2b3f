# The tree builder would put the memories on a tree of their own, clocked well
# before the registers. Their clock pins come off the net here and go onto the
# register tree after it is built.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::detached_clock_pins $iterm
    $iterm disconnect
}
utl::info FLW 940 "[llength $::detached_clock_pins] macro clock pins off the clock net until the tree is built"

# clock wires mostly run on the upper layer, whose resistance is far below the platform's estimate
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
