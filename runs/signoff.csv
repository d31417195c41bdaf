name,figure,value
pce,bench_page_cycles,688
pce,cell_area_um2,21019.1
pce,core_area_um2,41023.3
pce,die_area_um2,41920.9
pce,excepted_endpoints,0
pce,exceptions,4
pce,hold_slack_ns,0.008444
pce,period_ns,1
pce,power_mw,175.65
pce,setup_slack_ns,0.048721
pce,synth_cells,100394
pce,timed_endpoints,130524
pce,wire_length_um,1.06787e+06
pce_eco,bench_page_cycles,677
pce_eco,cell_area_um2,21174.9
pce_eco,core_area_um2,41023.3
pce_eco,die_area_um2,41920.9
pce_eco,excepted_endpoints,0
pce_eco,exceptions,4
pce_eco,hold_slack_ns,0.008632
pce_eco,period_ns,1
pce_eco,power_mw,175.717
pce_eco,setup_slack_ns,0.064738
pce_eco,synth_cells,100696
pce_eco,timed_endpoints,131124
pce_eco,wire_length_um,1.06261e+06
pce_fast,bench_page_cycles,677
pce_fast,cell_area_um2,21086.4
pce_fast,core_area_um2,41023.3
pce_fast,die_area_um2,41920.9
pce_fast,excepted_endpoints,0
pce_fast,exceptions,4
pce_fast,hold_slack_ns,0.010302
pce_fast,period_ns,0.909
pce_fast,power_mw,187.633
pce_fast,setup_slack_ns,0.004945
pce_fast,synth_cells,100988
pce_fast,timed_endpoints,131124
pce_fast,wire_length_um,1.03528e+06
