set options {blackbox {} lib {} keep {} vt {LVT RVT SLVT} threads 8 effort medium arrays words}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: $word is no key=value" }
    if {$key in {blackbox lib keep}} {
        dict lappend options $key $value
    } elseif {$key eq "vt"} {
        dict set options vt [split $value ,]
    } else {
        dict set options $key $value
    }
}
foreach key {design sdc out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
set out [dict get $options out]
file mkdir $out

# the design file is plain JSON; only the top-level top, files and inc are read
proc json_key {text key} {
    set depth 0
    set length [string length $text]
    for {set i 0} {$i < $length} {incr i} {
        set c [string index $text $i]
        if {$c eq "\""} {
            set end [string first "\"" $text [expr {$i + 1}]]
            set word [string range $text [expr {$i + 1}] [expr {$end - 1}]]
            set i $end
            if {$depth == 1 && $word eq $key && [regexp -start [expr {$end + 1}] {\A\s*:\s*} $text]} {
                regexp -start [expr {$end + 1}] {\A\s*:\s*(\[[^\]]*\]|"[^"]*"|null)} $text -> value
                if {$value eq "null"} { return {} }
                return [regexp -all -inline {"[^"]*"} $value]
            }
        } elseif {$c in {\{ \[}} {
            incr depth
        } elseif {$c in {\} \]}} {
            incr depth -1
        }
    }
    return {}
}
set handle [open [dict get $options design]]
set text [read $handle]
close $handle
set top [string trim [lindex [json_key $text top] 0] \"]
set files [lmap word [json_key $text files] { string trim $word \" }]
set include [lmap word [json_key $text inc] { string trim $word \" }]
if {$top eq "" || ![llength $files]} { error "synth.tcl: no top or files in [dict get $options design]" }

set_thread_count [dict get $options threads]

# slow corner libraries, then the macros
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt [dict get $options vt] {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
foreach lib [dict get $options lib] { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $options vt] {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}

# no scan twin for DFFHQx4; ICGx1, FAx1 and MAJ are barred by the next kit
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* DFFHQx4* DFFLQx4* DFFASRHQNx1* FAx1* MAJx* MAJI*}

# the kit update's own list of banned cells, one name a line
if {[dict exists $options banned]} {
    set handle [open [dict get $options banned]]
    set banned [regexp -all -inline {\S+} [read $handle]]
    close $handle
    if {![llength $banned]} { error "synth.tcl: [dict get $options banned] names no cell" }
    lappend dont_use {*}$banned
}
set_dont_use $dont_use

foreach module [dict get $options blackbox] { read_rtl -blackbox $module }
foreach dir $include { read_rtl -include $dir }
# sign-off's reader names the bits of an unpacked register array by its
# place in the whole array, so the top names them the same way to pair them
read_rtl -arrays [dict get $options arrays] -top $top {*}$files

# registers keep their names until the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# instances whose form of logic must stay as written, such as a test bypass
# mux that crossing checks trace by its select
foreach instance [dict get $options keep] { set_dont_touch [get_cells $instance] }

# register enables become clock gates, never the smallest one, which the kit
# update bans; they save the enable muxes and most of the idle clock power
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4

# stages and hints for the equivalence checker, which leave the netlist as it is
if {[dict exists $options stages]} {
    synthesize -effort [dict get $options effort] -stages [dict get $options stages]
    write_hints [dict get $options stages]
} else {
    synthesize -effort [dict get $options effort]
}

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist -flat $out/synth.v
