# The tree builder would put the memories on a tree of their own, clocked well
# before the registers. Their clock pins come off the net here and go onto the
# register tree after it is built. The banks keep their clock gates, and the
# tree is balanced against the latency in their views.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(MEMORY_CELLS) [[$inst getMaster] getName]] < 0} continue
    foreach pin $::env(MEMORY_CLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        # a memory behind a clock gate stays on the gated net, since no leaf of the free tree may clock it
        if {![llength [[$iterm getNet] getBTerms]]} continue
        lappend ::detached_clock_pins $iterm
        $iterm disconnect
    }
}
utl::info FLW 940 "[llength $::detached_clock_pins] memory clock pins off the clock net until the tree is built"

# clock wires mostly run on the upper layer, whose resistance is far below the platform's estimate
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
