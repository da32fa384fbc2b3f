# One corner a session: with several loaded, every view takes the slow
# corner's clock to output. The SDC leaves the clock port's driver out here,
# since write_timing_model would add it to every arc.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) { read_liberty $lib }
read_db $::env(VIEW_ODB)
set ::env(TMU_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(TMU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(VIEW_DIR)

# the timer sees extracted wires only once they are read back as SPEF
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).spef
read_spef $out/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).spef

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $out/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
