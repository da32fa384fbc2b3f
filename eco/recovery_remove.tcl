# Hold buffers of one batch of the power recovery, sourced by an ECO round in
# place of its repair. Each buffer's loads go back onto its input net, and the
# buffer and its output net are removed. A buffer that drives a port stays.
set stream [open $::env(ECO_REMOVE)]
set names [split [string trim [read $stream]]]
close $stream

set removed 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 972 "recovery: no buffer $name" }
    if {![string match BUF* [[$inst getMaster] getName]]} {
        utl::error FLW 973 "recovery: $name is no buffer"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
    set loads [$output getITerms]
    foreach iterm $loads {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
utl::info FLW 974 "$removed of [llength $names] hold buffers removed"
