name,figure,value
ppc_part,bench_sustained_cycles_per_kframe,3000
ppc_part,cell_area_um2,619667
ppc_part,core_area_um2,1.29286e+06
ppc_part,die_area_um2,1.3084e+06
ppc_part,excepted_endpoints,6
ppc_part,exceptions,4
ppc_part,hold_slack_ns,0.074688
ppc_part,max_delays_ns,3.45
ppc_part,period_ns,8.62
ppc_part,power_mw,39.725
ppc_part,setup_slack_ns,1.00822
ppc_part,synth_cells,33617
ppc_part,timed_endpoints,25301
ppc_part,wire_length_um,1.64821e+06
