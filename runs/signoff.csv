name,figure,value
tmu,aniso_rate,0.993164
tmu,bench_aniso_cycles,1017
tmu,bench_bilinear_cycles,1024
tmu,bench_five_texture_cycles,1024
tmu,bench_idle_end_ns,15804
tmu,bench_idle_start_ns,14805
tmu,bench_load_end_ns,5367
tmu,bench_load_start_ns,4345
tmu,bench_texels_per_bank,4
tmu,bench_trilinear_cycles,1023
tmu,bilinear_rate,1
tmu,cell_area_um2,14781.5
tmu,core_area_um2,45958.8
tmu,die_area_um2,45958.8
tmu,excepted_endpoints,1458
tmu,exceptions,10
tmu,hold_slack_ns,0.0118
tmu,max_delays_ns,1
tmu,period_ns,1
tmu,power_mw,173.599
tmu,setup_slack_ns,0.016451
tmu,synth_cells,77873
tmu,timed_endpoints,63847
tmu,trilinear_rate,0.999023
tmu,wire_length_um,662751
tmu_bank,bench_aniso_cycles,1017
tmu_bank,bench_bilinear_cycles,1024
tmu_bank,bench_five_texture_cycles,1024
tmu_bank,bench_idle_end_ns,15804
tmu_bank,bench_idle_start_ns,14805
tmu_bank,bench_load_end_ns,5367
tmu_bank,bench_load_start_ns,4345
tmu_bank,bench_texels_per_bank,4
tmu_bank,bench_trilinear_cycles,1023
tmu_bank,cell_area_um2,2131.39
tmu_bank,core_area_um2,3594.9
tmu_bank,die_area_um2,5328.58
tmu_bank,excepted_endpoints,0
tmu_bank,exceptions,2
tmu_bank,hold_slack_ns,0.012144
tmu_bank,period_ns,1
tmu_bank,power_mw,25.7495
tmu_bank,setup_slack_ns,0.027244
tmu_bank,synth_cells,14804
tmu_bank,timed_endpoints,7891
tmu_bank,wire_length_um,71937.8
tmu_bank_eco,bench_aniso_cycles,1017
tmu_bank_eco,bench_bilinear_cycles,1024
tmu_bank_eco,bench_five_texture_cycles,1024
tmu_bank_eco,bench_idle_end_ns,15804
tmu_bank_eco,bench_idle_start_ns,14805
tmu_bank_eco,bench_load_end_ns,5367
tmu_bank_eco,bench_load_start_ns,4345
tmu_bank_eco,bench_texels_per_bank,4
tmu_bank_eco,bench_trilinear_cycles,1023
tmu_bank_eco,cell_area_um2,2131.54
tmu_bank_eco,core_area_um2,3594.9
tmu_bank_eco,die_area_um2,5328.58
tmu_bank_eco,eco_kept_share,0.999693
tmu_bank_eco,excepted_endpoints,0
tmu_bank_eco,exceptions,2
tmu_bank_eco,hold_slack_ns,0.012263
tmu_bank_eco,period_ns,1
tmu_bank_eco,power_mw,25.8269
tmu_bank_eco,setup_slack_ns,0.023172
tmu_bank_eco,synth_cells,14804
tmu_bank_eco,timed_endpoints,7891
tmu_bank_eco,wire_length_um,71940.1
tmu_eco,aniso_rate,0.993164
tmu_eco,bench_aniso_cycles,1017
tmu_eco,bench_bilinear_cycles,1024
tmu_eco,bench_five_texture_cycles,1024
tmu_eco,bench_idle_end_ns,15804
tmu_eco,bench_idle_start_ns,14805
tmu_eco,bench_load_end_ns,5367
tmu_eco,bench_load_start_ns,4345
tmu_eco,bench_texels_per_bank,4
tmu_eco,bench_trilinear_cycles,1023
tmu_eco,bilinear_rate,1
tmu_eco,cell_area_um2,14796.4
tmu_eco,core_area_um2,45958.8
tmu_eco,die_area_um2,45958.8
tmu_eco,eco_kept_share,0.997624
tmu_eco,excepted_endpoints,1458
tmu_eco,exceptions,10
tmu_eco,hold_slack_ns,0.012267
tmu_eco,max_delays_ns,1
tmu_eco,period_ns,1
tmu_eco,power_mw,174.469
tmu_eco,setup_slack_ns,0.016515
tmu_eco,synth_cells,77873
tmu_eco,timed_endpoints,63847
tmu_eco,trilinear_rate,0.999023
tmu_eco,wire_length_um,663060
tmu_mirror,aniso_rate,0.993164
tmu_mirror,bench_aniso_cycles,1017
tmu_mirror,bench_bilinear_cycles,1024
tmu_mirror,bench_five_texture_cycles,1024
tmu_mirror,bench_hit_latency_cycles,10
tmu_mirror,bench_idle_end_ns,15804
tmu_mirror,bench_idle_start_ns,14805
tmu_mirror,bench_load_end_ns,5367
tmu_mirror,bench_load_start_ns,4345
tmu_mirror,bench_mirror_bilinear_cycles,1024
tmu_mirror,bench_texels_per_bank,4
tmu_mirror,bench_trilinear_cycles,1023
tmu_mirror,bilinear_rate,1
tmu_mirror,cell_area_um2,15084.3
tmu_mirror,core_area_um2,45958.8
tmu_mirror,die_area_um2,45958.8
tmu_mirror,eco_kept_share,0.967911
tmu_mirror,excepted_endpoints,1464
tmu_mirror,exceptions,10
tmu_mirror,hold_slack_ns,0.012249
tmu_mirror,max_delays_ns,1
tmu_mirror,period_ns,1
tmu_mirror,power_mw,174.817
tmu_mirror,setup_slack_ns,0.025369
tmu_mirror,synth_cells,79374
tmu_mirror,timed_endpoints,64203
tmu_mirror,trilinear_rate,0.999023
tmu_mirror,wire_length_um,702578
tmu_recovery,aniso_rate,0.993164
tmu_recovery,bench_aniso_cycles,1017
tmu_recovery,bench_bilinear_cycles,1024
tmu_recovery,bench_five_texture_cycles,1024
tmu_recovery,bench_hit_latency_cycles,10
tmu_recovery,bench_idle_end_ns,15804
tmu_recovery,bench_idle_start_ns,14805
tmu_recovery,bench_load_end_ns,5367
tmu_recovery,bench_load_start_ns,4345
tmu_recovery,bench_mirror_bilinear_cycles,1024
tmu_recovery,bench_texels_per_bank,4
tmu_recovery,bench_trilinear_cycles,1023
tmu_recovery,bilinear_rate,1
tmu_recovery,cell_area_um2,14447.8
tmu_recovery,core_area_um2,45958.8
tmu_recovery,die_area_um2,45958.8
tmu_recovery,excepted_endpoints,1462
tmu_recovery,exceptions,10
tmu_recovery,hold_slack_ns,0.008502
tmu_recovery,max_delays_ns,1
tmu_recovery,period_ns,1
tmu_recovery,power_mw,173.927
tmu_recovery,setup_slack_ns,0.025575
tmu_recovery,synth_cells,79338
tmu_recovery,timed_endpoints,64195
tmu_recovery,top_cell_power_mw,44.7481
tmu_recovery,trilinear_rate,0.999023
tmu_recovery,wire_length_um,690491
