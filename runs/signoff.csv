name,figure,value
lfc_bank,bench_delivery_lines_per_cycle,2
lfc_bank,bench_forward_latency_cycles,10
lfc_bank,bench_push_lines_per_cycle,2
lfc_bank,bench_snoop_latency_cycles,4
lfc_bank,cell_area_um2,2663.05
lfc_bank,core_area_um2,8613.28
lfc_bank,die_area_um2,9019.3
lfc_bank,excepted_endpoints,0
lfc_bank,exceptions,2
lfc_bank,hold_slack_ns,0.008157
lfc_bank,period_ns,1
lfc_bank,power_mw,67.3145
lfc_bank,setup_slack_ns,0.006637
lfc_bank,synth_cells,12418
lfc_bank,timed_endpoints,18276
lfc_bank,wire_length_um,144070
lfc_top,bench_delivery_lines_per_cycle,2
lfc_top,bench_forward_latency_cycles,10
lfc_top,bench_push_lines_per_cycle,2
lfc_top,bench_snoop_latency_cycles,4
lfc_top,cell_area_um2,11499.2
lfc_top,core_area_um2,61784.4
lfc_top,die_area_um2,61784.4
lfc_top,excepted_endpoints,4
lfc_top,exceptions,6
lfc_top,hold_slack_ns,0.004061
lfc_top,max_delays_ns,11
lfc_top,period_ns,1
lfc_top,power_mw,341.54
lfc_top,setup_slack_ns,0.018399
lfc_top,synth_cells,38605
lfc_top,timed_endpoints,55140
lfc_top,wire_length_um,1.69757e+06
