name,figure,value
cru_chip,bench_profile_cycles,2067
cru_chip,cell_area_um2,641871
cru_chip,core_area_um2,2.81877e+06
cru_chip,die_area_um2,5.7121e+06
cru_chip,excepted_endpoints,1310
cru_chip,exceptions,30
cru_chip,hold_slack_ns,0.083009
cru_chip,max_delays_ns,77.142
cru_chip,period_ns,7.142
cru_chip,power_mw,55.2354
cru_chip,setup_slack_ns,0.734772
cru_chip,synth_cells,31841
cru_chip,timed_endpoints,46911
cru_chip,wire_length_um,2.17921e+06
