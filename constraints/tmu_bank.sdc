# times in ps, loads in fF
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]

# core clock, gated at the top
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
if {$mode eq "func"} {
    # the scan enable is low in functional operation, so shift paths are not timed at speed
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # the tester holds the scan enable high while it shifts
    set_case_analysis 1 [get_ports scan_en]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]

# drivers and loads
set_load 4 [all_outputs]
if {![info exists ::env(TMU_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# A top register drives each bank input over about 60 um with one buffer (50 ps
# clock to output, 40 ps of wire and buffer, 30 ps of skew between the two
# trees, 5% derate), and the same distance separates each bank output from
# the top register that takes it. Both sides get 150 ps of the 1000 ps cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# tap and fill inputs from the scheduler and the fill buffer
set tap_inputs [get_ports {rst_n tap_* miss_ready fill_*}]
set_input_delay {*}$core -max 150 $tap_inputs
set_input_delay {*}$core -min 0 $tap_inputs

# results and line requests to the accumulators and the miss unit
set bank_outputs [get_ports {ret_* miss_valid miss_line*}]
set_output_delay {*}$core -max 150 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# scan chain and its enable, at the shift budget in shift mode
set scan_budget [expr {$mode eq "shift" ? 2000 : 150}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
