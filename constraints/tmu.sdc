# times in ps, loads in fF
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
set fabric_period [expr {$mode eq "shift" ? 10000 : 2500}]

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, asynchronous to the core clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 80 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test mode
if {$mode eq "shift"} {
    # the tester shifts with the scan enable and test mode held high
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Test mode hands the resets straight to their pins, a path that is timed
    # only in shift mode, so it is held low here and in the flow.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # no shift in functional operation; the flow leaves the enable free so
    # that the shift paths get their hold repair
    set_case_analysis 0 [get_ports scan_en]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# drivers and loads
set_load 4 [all_outputs]
if {![info exists ::env(TMU_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# shader request and result (north edge)
set shader_inputs [get_ports {shd_req_valid shd_req_coord* shd_req_desc* shd_rsp_ready}]
set shader_outputs [get_ports {shd_req_ready shd_rsp_valid shd_rsp_data*}]
set_input_delay {*}$core -max 350 $shader_inputs
set_input_delay {*}$core -min 0 $shader_inputs
set_output_delay {*}$core -max 350 $shader_outputs
set_output_delay {*}$core -min 0 $shader_outputs

# memory miss request and fill (south edge)
set memory_inputs [get_ports {mem_req_ready mem_fill_valid mem_fill_tag* mem_fill_data*}]
set memory_outputs [get_ports {mem_req_valid mem_req_addr* mem_req_size mem_req_tag* mem_fill_credit}]
set_input_delay {*}$core -max 500 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 500 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# AHB-Lite configuration port (east edge)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chain and its enable (south edge), on the core clock
set scan_budget [expr {$mode eq "shift" ? 2000 : 500}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]

# The scan enable is held low in functional mode and has the shift budget in
# shift mode. In the flow's own mode it is timed from the clock edge alone,
# so that its tree into the four banks is built and hold-repaired without a
# functional budget that the signal never has to meet.
set enable_budget [expr {$mode eq "shift" ? 2000 : 0}]
set_input_delay {*}$core -max $enable_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# resets
# Both resets assert asynchronously and, outside test mode, reach the logic
# only through their synchronizers, so each is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The synchronizers take care of hold, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# crossings between the core and fabric clocks
if {$mode ne "shift"} {
    # Every fabric path into the core ends in a synchronizer or in data that a
    # synchronized handshake holds steady, so it is bounded to one core cycle.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    # The synchronizers take care of hold on those paths.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    # Core paths into the fabric side are bounded in the same way.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # The synchronizers take care of hold there too.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}
