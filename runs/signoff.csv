name,figure,value
jelep_fpu-base,bench_dependent_fma_interval_cycles,8
jelep_fpu-base,bench_independent_fma_per_1000_cycles,970
jelep_fpu-base,cell_area_um2,7719.76
jelep_fpu-base,core_area_um2,24837.8
jelep_fpu-base,die_area_um2,26247.8
jelep_fpu-base,excepted_endpoints,24
jelep_fpu-base,exceptions,6
jelep_fpu-base,hold_slack_ns,0.001383
jelep_fpu-base,max_delays_ns,1.111
jelep_fpu-base,period_ns,1.111
jelep_fpu-base,power_mw,99.4034
jelep_fpu-base,setup_slack_ns,-0.02904
jelep_fpu-base,synth_cells,54498
jelep_fpu-base,timed_endpoints,27512
jelep_fpu-base,wire_length_um,488665
