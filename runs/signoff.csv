name,figure,value
jelep_fpu-base,bench_dependent_fma_interval_cycles,8
jelep_fpu-base,bench_independent_fma_per_1000_cycles,970
jelep_fpu-base,cell_area_um2,7732.65
jelep_fpu-base,core_area_um2,24837.8
jelep_fpu-base,die_area_um2,26247.8
jelep_fpu-base,excepted_endpoints,8
jelep_fpu-base,exceptions,5
jelep_fpu-base,hold_slack_ns,0.00527
jelep_fpu-base,max_delays_ns,1.111
jelep_fpu-base,period_ns,1.111
jelep_fpu-base,power_mw,99.7268
jelep_fpu-base,setup_slack_ns,0.017718
jelep_fpu-base,synth_cells,54290
jelep_fpu-base,timed_endpoints,33743
jelep_fpu-base,wire_length_um,511560
jelep_fpu-eco1,bench_dependent_fma_interval_cycles,8
jelep_fpu-eco1,bench_independent_fma_per_1000_cycles,970
jelep_fpu-eco1,cell_area_um2,7755.57
jelep_fpu-eco1,core_area_um2,24837.8
jelep_fpu-eco1,die_area_um2,26247.8
jelep_fpu-eco1,eco_changed_cells_pct,1.43582
jelep_fpu-eco1,eco_moved_not_resized,-35
jelep_fpu-eco1,excepted_endpoints,8
jelep_fpu-eco1,exceptions,6
jelep_fpu-eco1,hold_slack_ns,0.004995
jelep_fpu-eco1,max_delays_ns,1.111
jelep_fpu-eco1,period_ns,1.111
jelep_fpu-eco1,power_mw,99.9271
jelep_fpu-eco1,setup_slack_ns,0.014859
jelep_fpu-eco1,synth_cells,55763
jelep_fpu-eco1,timed_endpoints,27514
jelep_fpu-eco1,wire_length_um,525522
jelep_fpu-eco12,bench_dependent_fma_interval_cycles,8
jelep_fpu-eco12,bench_independent_fma_per_1000_cycles,970
jelep_fpu-eco12,cell_area_um2,7768.75
jelep_fpu-eco12,core_area_um2,24837.8
jelep_fpu-eco12,die_area_um2,26247.8
jelep_fpu-eco12,eco_changed_cells_pct,1.62222
jelep_fpu-eco12,eco_moved_not_resized,-59
jelep_fpu-eco12,excepted_endpoints,8
jelep_fpu-eco12,exceptions,6
jelep_fpu-eco12,hold_slack_ns,0.005057
jelep_fpu-eco12,max_delays_ns,1.111
jelep_fpu-eco12,period_ns,1.111
jelep_fpu-eco12,power_mw,99.948
jelep_fpu-eco12,setup_slack_ns,0.0172
jelep_fpu-eco12,synth_cells,55681
jelep_fpu-eco12,timed_endpoints,27566
jelep_fpu-eco12,wire_length_um,527144
jelep_fpu-eco2,bench_dependent_fma_interval_cycles,8
jelep_fpu-eco2,bench_independent_fma_per_1000_cycles,970
jelep_fpu-eco2,cell_area_um2,7745.36
jelep_fpu-eco2,core_area_um2,24837.8
jelep_fpu-eco2,die_area_um2,26247.8
jelep_fpu-eco2,eco_changed_cells_pct,0.179959
jelep_fpu-eco2,eco_moved_not_resized,-16
jelep_fpu-eco2,excepted_endpoints,8
jelep_fpu-eco2,exceptions,5
jelep_fpu-eco2,hold_slack_ns,0.005208
jelep_fpu-eco2,max_delays_ns,1.111
jelep_fpu-eco2,period_ns,1.111
jelep_fpu-eco2,power_mw,99.7445
jelep_fpu-eco2,setup_slack_ns,0.016495
jelep_fpu-eco2,synth_cells,54889
jelep_fpu-eco2,timed_endpoints,33806
jelep_fpu-eco2,wire_length_um,512969
