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
}
scan_swap
