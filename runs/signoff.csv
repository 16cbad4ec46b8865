name,figure,value
psi_chip,bench_cycles,58014
psi_chip,bench_idle_end_ns,359361
psi_chip,bench_idle_start_ns,320700
psi_chip,bench_latency_margin_cycles,2.62
psi_chip,bench_load_end_ns,88591
psi_chip,bench_load_start_ns,45241
psi_chip,bench_pixels_per_kcycle,999
psi_chip,bench_stress_dropped_pixels,0
psi_chip,cell_area_um2,272.16
psi_chip,core_area_um2,3.06877e+06
psi_chip,die_area_um2,6.2001e+06
psi_chip,excepted_endpoints,190
psi_chip,exceptions,13
psi_chip,hold_slack_ns,0.323128
psi_chip,max_delays_ns,8.695
psi_chip,multicycles,-1
psi_chip,period_ns,8.695
psi_chip,power_mw,42.1581
psi_chip,setup_slack_ns,0.825423
psi_chip,synth_cells,50
psi_chip,timed_endpoints,141
psi_chip,wire_length_um,48293.4
psi_core,bench_cycles,58014
psi_core,bench_idle_end_ns,359361
psi_core,bench_idle_start_ns,320700
psi_core,bench_latency_margin_cycles,2.62
psi_core,bench_load_end_ns,88591
psi_core,bench_load_start_ns,45241
psi_core,bench_pixels_per_kcycle,999
psi_core,bench_stress_dropped_pixels,0
psi_core,cell_area_um2,783523
psi_core,core_area_um2,2.8428e+06
psi_core,die_area_um2,2.8428e+06
psi_core,excepted_endpoints,2196
psi_core,exceptions,14
psi_core,hold_slack_ns,0.087613
psi_core,max_delays_ns,8.695
psi_core,multicycles,-1
psi_core,period_ns,8.695
psi_core,power_mw,35.9803
psi_core,setup_slack_ns,0.392726
psi_core,synth_cells,49849
psi_core,timed_endpoints,42940
psi_core,wire_length_um,2.12283e+06
