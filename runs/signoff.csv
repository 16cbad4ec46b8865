name,figure,value
psi_core,cell_area_um2,804882
psi_core,core_area_um2,2.8428e+06
psi_core,die_area_um2,2.8428e+06
psi_core,excepted_endpoints,2132
psi_core,exceptions,14
psi_core,hold_slack_ns,0.035471
psi_core,max_delays_ns,8.695
psi_core,multicycles,-1
psi_core,period_ns,8.695
psi_core,power_mw,59.6875
psi_core,setup_slack_ns,0.35841
psi_core,synth_cells,48920
psi_core,timed_endpoints,42240
