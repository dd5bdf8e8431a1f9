name,figure,value
ppc_part,bench_sustained_cycles_per_kframe,3000
ppc_part,cell_area_um2,612150
ppc_part,core_area_um2,1.28306e+06
ppc_part,die_area_um2,1.29855e+06
ppc_part,excepted_endpoints,6
ppc_part,exceptions,4
ppc_part,hold_slack_ns,0.046746
ppc_part,max_delays_ns,3.45
ppc_part,period_ns,8.62
ppc_part,power_mw,42.2074
ppc_part,setup_slack_ns,0.851443
ppc_part,synth_cells,33390
ppc_part,timed_endpoints,25062
ppc_part,wire_length_um,1.65086e+06
ppc_part_133,bench_sustained_cycles_per_kframe,3000
ppc_part_133,cell_area_um2,615796
ppc_part_133,core_area_um2,1.28306e+06
ppc_part_133,die_area_um2,1.29855e+06
ppc_part_133,excepted_endpoints,6
ppc_part_133,exceptions,4
ppc_part_133,hold_slack_ns,0.075185
ppc_part_133,max_delays_ns,3
ppc_part_133,period_ns,7.5
ppc_part_133,power_mw,48.2697
ppc_part_133,setup_slack_ns,0.712375
ppc_part_133,synth_cells,33855
ppc_part_133,timed_endpoints,25564
ppc_part_133,wire_length_um,1.65644e+06
ppc_part_133_gated,bench_sustained_cycles_per_kframe,3000
ppc_part_133_gated,cell_area_um2,582285
ppc_part_133_gated,core_area_um2,1.28306e+06
ppc_part_133_gated,die_area_um2,1.29855e+06
ppc_part_133_gated,excepted_endpoints,6
ppc_part_133_gated,exceptions,4
ppc_part_133_gated,hold_slack_ns,0.086638
ppc_part_133_gated,max_delays_ns,3
ppc_part_133_gated,period_ns,7.5
ppc_part_133_gated,power_mw,35.4248
ppc_part_133_gated,setup_slack_ns,0.731798
ppc_part_133_gated,synth_cells,29011
ppc_part_133_gated,timed_endpoints,25677
ppc_part_133_gated,wire_length_um,1.54763e+06
ppc_part_133_spare,bench_sustained_cycles_per_kframe,3000
ppc_part_133_spare,cell_area_um2,592095
ppc_part_133_spare,core_area_um2,1.28306e+06
ppc_part_133_spare,die_area_um2,1.29855e+06
ppc_part_133_spare,excepted_endpoints,6
ppc_part_133_spare,exceptions,4
ppc_part_133_spare,hold_slack_ns,0.059624
ppc_part_133_spare,max_delays_ns,3
ppc_part_133_spare,period_ns,7.5
ppc_part_133_spare,power_mw,35.4979
ppc_part_133_spare,setup_slack_ns,0.637129
ppc_part_133_spare,synth_cells,29011
ppc_part_133_spare,timed_endpoints,25976
ppc_part_133_spare,wire_length_um,1.55857e+06
ppc_part_133_spare_trial,bench_sustained_cycles_per_kframe,3000
ppc_part_133_spare_trial,cell_area_um2,592095
ppc_part_133_spare_trial,core_area_um2,1.28306e+06
ppc_part_133_spare_trial,die_area_um2,1.29855e+06
ppc_part_133_spare_trial,excepted_endpoints,6
ppc_part_133_spare_trial,exceptions,4
ppc_part_133_spare_trial,hold_slack_ns,0.059624
ppc_part_133_spare_trial,max_delays_ns,3
ppc_part_133_spare_trial,period_ns,7.5
ppc_part_133_spare_trial,power_mw,35.4979
ppc_part_133_spare_trial,setup_slack_ns,0.637129
ppc_part_133_spare_trial,synth_cells,29011
ppc_part_133_spare_trial,timed_endpoints,25976
ppc_part_133_spare_trial,wire_length_um,1.55857e+06
ppc_top,bench_sustained_cycles_per_kframe,3000
ppc_top,cell_area_um2,344836
ppc_top,core_area_um2,785432
ppc_top,die_area_um2,6.38977e+06
ppc_top,excepted_endpoints,2478
ppc_top,exceptions,12
ppc_top,hold_slack_ns,0.07388
ppc_top,max_delays_ns,8.62
ppc_top,period_ns,8.62
ppc_top,power_mw,188.657
ppc_top,setup_slack_ns,0.441748
ppc_top,synth_cells,13358
ppc_top,timed_endpoints,19376
ppc_top,wire_length_um,1.72712e+06
ppc_top_133,bench_sustained_cycles_per_kframe,3000
ppc_top_133,cell_area_um2,349573
ppc_top_133,core_area_um2,785432
ppc_top_133,die_area_um2,6.38977e+06
ppc_top_133,excepted_endpoints,2582
ppc_top_133,exceptions,13
ppc_top_133,hold_slack_ns,0.110085
ppc_top_133,max_delays_ns,47.5
ppc_top_133,period_ns,7.5
ppc_top_133,power_mw,215.248
ppc_top_133,setup_slack_ns,0.529099
ppc_top_133,synth_cells,13407
ppc_top_133,timed_endpoints,20800
ppc_top_133,wire_length_um,1.80632e+06
ppc_top_133_gated,bench_sustained_cycles_per_kframe,3000
ppc_top_133_gated,cell_area_um2,316609
ppc_top_133_gated,core_area_um2,785432
ppc_top_133_gated,die_area_um2,6.38977e+06
ppc_top_133_gated,excepted_endpoints,2582
ppc_top_133_gated,exceptions,13
ppc_top_133_gated,hold_slack_ns,0.075164
ppc_top_133_gated,max_delays_ns,47.5
ppc_top_133_gated,period_ns,7.5
ppc_top_133_gated,power_mw,153.54
ppc_top_133_gated,setup_slack_ns,0.164124
ppc_top_133_gated,synth_cells,9657
ppc_top_133_gated,timed_endpoints,20884
ppc_top_133_gated,top_logic_power_mw,11.7468
ppc_top_133_gated,wire_length_um,1.68553e+06
ppc_top_133_router,bench_sustained_cycles_per_kframe,3000
ppc_top_133_router,cell_area_um2,330058
ppc_top_133_router,core_area_um2,785432
ppc_top_133_router,die_area_um2,6.38977e+06
ppc_top_133_router,excepted_endpoints,2609
ppc_top_133_router,exceptions,13
ppc_top_133_router,hold_slack_ns,0.068987
ppc_top_133_router,max_delays_ns,47.5
ppc_top_133_router,period_ns,7.5
ppc_top_133_router,power_mw,153.91
ppc_top_133_router,setup_slack_ns,0.360946
ppc_top_133_router,synth_cells,9700
ppc_top_133_router,timed_endpoints,21022
ppc_top_133_router,top_logic_power_mw,11.8253
ppc_top_133_router,wire_length_um,1.71997e+06
ppc_top_133_spare,bench_sustained_cycles_per_kframe,3000
ppc_top_133_spare,cell_area_um2,329555
ppc_top_133_spare,core_area_um2,785432
ppc_top_133_spare,die_area_um2,6.38977e+06
ppc_top_133_spare,excepted_endpoints,2609
ppc_top_133_spare,exceptions,13
ppc_top_133_spare,hold_slack_ns,0.068987
ppc_top_133_spare,max_delays_ns,47.5
ppc_top_133_spare,period_ns,7.5
ppc_top_133_spare,power_mw,153.903
ppc_top_133_spare,setup_slack_ns,0.360946
ppc_top_133_spare,synth_cells,9676
ppc_top_133_spare,timed_endpoints,21022
ppc_top_133_spare,top_logic_power_mw,11.8181
ppc_top_133_spare,wire_length_um,1.71495e+06
ppc_top_eco,bench_sustained_cycles_per_kframe,3000
ppc_top_eco,cell_area_um2,344848
ppc_top_eco,core_area_um2,785432
ppc_top_eco,die_area_um2,6.38977e+06
ppc_top_eco,excepted_endpoints,2478
ppc_top_eco,exceptions,12
ppc_top_eco,hold_slack_ns,0.07388
ppc_top_eco,max_delays_ns,8.62
ppc_top_eco,period_ns,8.62
ppc_top_eco,power_mw,188.657
ppc_top_eco,setup_slack_ns,0.441685
ppc_top_eco,synth_cells,13388
ppc_top_eco,timed_endpoints,19376
ppc_top_eco,wire_length_um,1.72737e+06
ppc_top_router,bench_sustained_cycles_per_kframe,3000
ppc_top_router,cell_area_um2,345300
ppc_top_router,core_area_um2,785432
ppc_top_router,die_area_um2,6.38977e+06
ppc_top_router,excepted_endpoints,2478
ppc_top_router,exceptions,12
ppc_top_router,hold_slack_ns,0.07388
ppc_top_router,max_delays_ns,8.62
ppc_top_router,period_ns,8.62
ppc_top_router,power_mw,188.663
ppc_top_router,setup_slack_ns,0.44096
ppc_top_router,synth_cells,13411
ppc_top_router,timed_endpoints,19376
ppc_top_router,wire_length_um,1.73193e+06
