name,figure,value
ppc_part,bench_sustained_cycles_per_kframe,3000
ppc_part,cell_area_um2,619217
ppc_part,core_area_um2,1.29409e+06
ppc_part,die_area_um2,1.30965e+06
ppc_part,excepted_endpoints,6
ppc_part,exceptions,4
ppc_part,hold_slack_ns,0.080808
ppc_part,max_delays_ns,3.45
ppc_part,period_ns,8.62
ppc_part,power_mw,38.5818
ppc_part,setup_slack_ns,0.709656
ppc_part,synth_cells,33691
ppc_part,timed_endpoints,25301
ppc_part,wire_length_um,1.63323e+06
ppc_top,bench_sustained_cycles_per_kframe,3000
ppc_top,cell_area_um2,455200
ppc_top,core_area_um2,907548
ppc_top,die_area_um2,6.64988e+06
ppc_top,excepted_endpoints,2480
ppc_top,exceptions,12
ppc_top,hold_slack_ns,0.103858
ppc_top,max_delays_ns,8.62
ppc_top,period_ns,8.62
ppc_top,power_mw,179.992
ppc_top,setup_slack_ns,0.681724
ppc_top,synth_cells,19133
ppc_top,timed_endpoints,24739
ppc_top,wire_length_um,1.99677e+06
