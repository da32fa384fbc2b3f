# DFFHQN flops become SDFH scan flops of the same drive and Vt; D, CLK and QN
# keep their nets, SE goes to scan_en and SI stays open until the stitch
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
            set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
            set nets {}
            foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
            set inst_name [$inst getName]
            $inst rename ${inst_name}_plain
            set scan [odb::dbInst_create $block $master $inst_name]
            dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
            [$scan findITerm SE] connect $enable
            odb::dbInst_destroy $inst
            incr swapped
        } elseif {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match ICG* $name]} {
            lappend left "[$inst getName] ($name)"
        }
    }
    utl::info FLW 920 "scan swap: $swapped flops now scan flops"
    foreach name $left { utl::warn FLW 921 "scan swap: no scan twin for $name" }

    # Synthesis ties the test enable of the clock gates that it infers low,
    # so the registers behind them would get no clock in shift. Those test
    # enables go to scan_en too; tie cells left with no load are removed.
    set opened 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net eq $enable} continue
        if {$net ne "NULL"} {
            $pin disconnect
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { lappend ties [$driver getInst] }
            }
        }
        $pin connect $enable
        incr opened
    }
    foreach tie [lsort -unique $ties] {
        set loads 0
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$loads == 0 && [string match TIE* [[$tie getMaster] getName]]} {
            foreach iterm [$tie getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
                }
            }
            odb::dbInst_destroy $tie
        }
    }
    utl::info FLW 922 "scan swap: $opened inferred clock gates now take scan_en as test enable"
}
scan_swap
