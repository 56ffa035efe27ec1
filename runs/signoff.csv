name,figure,value
jelep_fpu-base,bench_dependent_fma_interval_cycles,8
jelep_fpu-base,bench_independent_fma_per_1000_cycles,970
jelep_fpu-base,cell_area_um2,7652.82
jelep_fpu-base,core_area_um2,24837.8
jelep_fpu-base,die_area_um2,26247.8
jelep_fpu-base,excepted_endpoints,8
jelep_fpu-base,exceptions,6
jelep_fpu-base,hold_slack_ns,0.005221
jelep_fpu-base,max_delays_ns,1.111
jelep_fpu-base,period_ns,1.111
jelep_fpu-base,power_mw,99.783
jelep_fpu-base,setup_slack_ns,7.1e-05
jelep_fpu-base,synth_cells,53526
jelep_fpu-base,timed_endpoints,27514
jelep_fpu-base,wire_length_um,513207
