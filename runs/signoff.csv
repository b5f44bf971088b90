name,figure,value
cru_chip,bench_profile_cycles,2067
cru_chip,cell_area_um2,628552
cru_chip,core_area_um2,2.81877e+06
cru_chip,die_area_um2,5.7121e+06
cru_chip,excepted_endpoints,1334
cru_chip,exceptions,30
cru_chip,hold_slack_ns,0.084687
cru_chip,max_delays_ns,77.142
cru_chip,period_ns,7.142
cru_chip,power_mw,79.7481
cru_chip,setup_slack_ns,0.079833
cru_chip,synth_cells,31084
cru_chip,timed_endpoints,46927
cru_chip,wire_length_um,2.24427e+06
cru_chip-eco,bench_profile_cycles,2067
cru_chip-eco,cell_area_um2,675652
cru_chip-eco,core_area_um2,2.81877e+06
cru_chip-eco,die_area_um2,5.7121e+06
cru_chip-eco,excepted_endpoints,1340
cru_chip-eco,exceptions,30
cru_chip-eco,hold_slack_ns,0.079245
cru_chip-eco,max_delays_ns,77.142
cru_chip-eco,period_ns,7.142
cru_chip-eco,power_mw,75.9777
cru_chip-eco,setup_slack_ns,0.339997
cru_chip-eco,synth_cells,34553
cru_chip-eco,timed_endpoints,50517
cru_chip-eco,wire_length_um,2.26007e+06
cru_chip_dual,bench_profile_cycles,1495
cru_chip_dual,cell_area_um2,801798
cru_chip_dual,core_area_um2,3.21478e+06
cru_chip_dual,die_area_um2,6.27502e+06
cru_chip_dual,excepted_endpoints,1322
cru_chip_dual,exceptions,30
cru_chip_dual,hold_slack_ns,0.085763
cru_chip_dual,max_delays_ns,77.142
cru_chip_dual,period_ns,7.142
cru_chip_dual,power_mw,116.437
cru_chip_dual,setup_slack_ns,0.831566
cru_chip_dual,synth_cells,43567
cru_chip_dual,timed_endpoints,53063
cru_chip_dual,wire_length_um,2.6878e+06
cru_chip_dual-eco,bench_profile_cycles,1495
cru_chip_dual-eco,cell_area_um2,845763
cru_chip_dual-eco,core_area_um2,3.21478e+06
cru_chip_dual-eco,die_area_um2,6.27502e+06
cru_chip_dual-eco,excepted_endpoints,1322
cru_chip_dual-eco,exceptions,30
cru_chip_dual-eco,hold_slack_ns,0.094914
cru_chip_dual-eco,max_delays_ns,77.142
cru_chip_dual-eco,period_ns,7.142
cru_chip_dual-eco,power_mw,108.572
cru_chip_dual-eco,setup_slack_ns,0.248005
cru_chip_dual-eco,synth_cells,45807
cru_chip_dual-eco,timed_endpoints,56527
cru_chip_dual-eco,wire_length_um,2.75142e+06
