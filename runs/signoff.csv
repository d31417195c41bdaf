name,figure,value
pce,bench_page_cycles,688
pce,cell_area_um2,20975.9
pce,core_area_um2,41023.3
pce,die_area_um2,41920.9
pce,excepted_endpoints,0
pce,exceptions,4
pce,hold_slack_ns,-6.3e-05
pce,period_ns,1
pce,power_mw,176.594
pce,setup_slack_ns,0.04167
pce,synth_cells,100394
pce,timed_endpoints,130524
pce,wire_length_um,1.06603e+06
