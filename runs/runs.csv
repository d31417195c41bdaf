run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,utilization_pct,record
cts-1,10_clock_tree,6.3,0.0,6.3,,,204607,66.4,clock_tree.rst
cts-2,10_clock_tree,5.9,0.0,6.4,,,204010,66.3,clock_tree.rst
cts-3,10_clock_tree,16.2,0.0,8.9,,,203820,66.1,clock_tree.rst
cts-4,10_clock_tree,20.0,0.0,6.0,,,178826,62.4,clock_tree.rst
grt-1,11_global_route,32.6,0.0,5.1,25,,181487,62.8,global_route.rst
grt-2,11_global_route,33.2,0.0,6.2,5,,181443,62.8,global_route.rst
drt-1,12_detail_route,,,,5,1487,181443,62.8,detail_route.rst
drt-2,12_detail_route,38.6,0.0,1.1,5,0,181443,62.8,detail_route.rst
eco-1,final,38.6,0.0,1.1,5,0,181443,62.8,eco.rst
eco-2,final,38.6,0.0,7.9,6,0,181999,62.9,eco.rst
signoff-1,final,36.1,0.0,0.3,,0,181443,62.8,signoff_routed.rst
signoff-2,final,36.1,0.0,7.7,,0,181999,62.9,signoff_routed.rst
synth-1,synthesis,,,,,,156889,,synthesis.rst
place-1,9_detail_place,-65.8,-227.7,1.8,,,,52.0,synthesis.rst
place-2,9_detail_place,31.6,0.0,1.4,,,,60.1,synthesis.rst
synth-2,synthesis,,,,,,99131,,synthesis.rst
cut-cts,10_clock_tree,1.7,0.0,5.4,,,121659,62.9,cut_design.rst
cut-grt,11_global_route,27.7,0.0,5.7,27,,123780,63.4,cut_design.rst
cut-drt,12_detail_route,32.3,0.0,6.1,27,0,123780,63.4,cut_design.rst
cut-final,final,32.3,0.0,6.1,27,0,123780,63.4,cut_design.rst
cut-grt-2,11_global_route,,,,1,,120844,62.4,cut_design.rst
cut-grt-3,11_global_route,,,,2,,120844,62.4,cut_design.rst
cut-grt-4,11_global_route,47.2,0.0,5.9,0,,120925,62.4,cut_design.rst
cut-final-2,final,47.9,0.0,3.7,0,0,120925,62.5,cut_design.rst
signoff-3,final,46.5,0.0,2.9,0,0,120925,62.5,signoff_cut.rst
signoff-4,final,41.7,0.0,-0.063,0,0,121865,62.7,signoff_make.rst
grid-2,final,53.4,0.0,9.6,0,0,122803,62.8,grid.rst
signoff-5,final,55.0,0.0,9.7,0,0,122803,62.8,signoff_final.rst
signoff-6,final,55.0,0.0,9.7,0,0,122803,62.8,release_1.0.rst
vt-check-1,15_vt_check,50.0,0.0,8.4,,,122803,62.8,leakage_recovery.rst
signoff-part-1,final,,,,,,122803,62.8,leakage_recovery.rst
signoff-record-1,final,48.7,0.0,8.4,,,122803,62.8,leakage_recovery.rst
signoff-7,final,48.7,0.0,8.4,0,0,122803,62.8,release_1.1.rst
eco-slack-1,final (pce_eco),49.2,0.0,8.4,,,,,eco_desc_reserved.rst
eco-slack-2,final (pce_eco),49.9,0.0,8.4,,,,,eco_desc_reserved.rst
eco-slack-3,final (pce_eco),48.7,0.0,8.4,,0,122962,62.8,eco_desc_reserved.rst
signoff-eco-1,final (pce_eco),48.7,0.0,8.4,0,0,122962,62.8,eco_desc_reserved.rst
signoff-8,final,48.7,0.0,8.4,0,0,122803,62.8,eco_desc_reserved.rst
signoff-9,final,48.7,0.0,8.4,0,0,122803,62.8,release_1.2.rst
signoff-9,final (pce_eco),48.7,0.0,8.4,0,0,122962,62.8,release_1.2.rst
step1-1.0,release 1.0 at 909 ps,-36.0,-5264.4,9.7,,,122803,62.8,speed_grade.rst
step1-1.2,release 1.2 at 909 ps,-42.3,-27013.6,8.4,,,122962,62.8,speed_grade.rst
fast-1,14_final (pce_fast),5.3,0.0,7.2,0,0,122468,62.7,speed_grade.rst
fast-2,14_final (pce_fast),0.1,0.0,9.5,0,0,122489,62.7,speed_grade.rst
fast-2-vt,15_vt_check (pce_fast),-0.1,,,,,122489,62.7,speed_grade.rst
fast-3,14_final (pce_fast),6.3,0.0,7.8,0,0,122186,62.6,speed_grade.rst
signoff-fast-1,final (pce_fast),5.4,0.0,8.2,0,0,122186,62.6,speed_grade.rst
signoff-fast-2,final (pce_fast),5.4,0.0,8.2,0,0,122186,62.6,speed_grade.rst
signoff-10,final,48.7,0.0,8.4,0,0,122803,62.8,release_1.3.rst
signoff-10,final (pce_eco),48.7,0.0,8.4,0,0,122962,62.8,release_1.3.rst
signoff-10,final (pce_fast),5.4,0.0,8.2,0,0,122186,62.6,release_1.3.rst
rate-1,14_final (pce_eco 1.4),36.8,0.0,10.2,,0,123063,63.1,encode_budget.rst
rate-2,14_final (pce_eco 1.4),62.0,0.0,10.2,1,0,123585,63.2,encode_budget.rst
signoff-eco-2,final (pce_eco 1.4),64.7,0.0,8.6,,0,123585,63.2,release_1.4.rst
signoff-11,final (pce_eco 1.4),64.7,0.0,8.6,,0,123585,63.2,release_1.4.rst
fast-4,14_final (pce_fast 1.5),1.2,0.0,8.7,2,0,122612,63.0,release_1.5.rst
signoff-12,final,48.7,0.0,8.4,0,0,122803,62.8,release_1.5.rst
signoff-12,final (pce_eco 1.4),64.7,0.0,8.6,,0,123585,63.2,release_1.5.rst
signoff-12,final (pce_fast 1.5),4.9,0.0,10.3,,0,122612,63.0,release_1.5.rst
