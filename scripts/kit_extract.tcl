foreach name {KIT_LEF KIT_DEF KIT_RULES KIT_SPEF} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach name {KIT_LEF KIT_DEF KIT_RULES} {
    if {![file readable $::env($name)]} { error "$name: $::env($name) is missing" }
}

read_lef $::env(KIT_LEF)
read_def $::env(KIT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(KIT_SPEF)
