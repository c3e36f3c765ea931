name,figure,value
tss_bank,bench_switch_latency_cycles,13
tss_bank,bench_switches_per_cycle,1.688
tss_bank,cell_area_um2,456.85
tss_bank,core_area_um2,3003.95
tss_bank,die_area_um2,3080
tss_bank,excepted_endpoints,0
tss_bank,exceptions,2
tss_bank,hold_slack_ns,0.008045
tss_bank,period_ns,1.111
tss_bank,power_mw,29.5418
tss_bank,setup_slack_ns,0.032545
tss_bank,synth_cells,3062
tss_bank,timed_endpoints,1870
tss_bank,wire_length_um,32784.2
tss_top,bench_switch_latency_cycles,13
tss_top,bench_switches_per_cycle,1.688
tss_top,cell_area_um2,14511.8
tss_top,core_area_um2,46111.1
tss_top,die_area_um2,46376.1
tss_top,excepted_endpoints,230
tss_top,exceptions,16
tss_top,hold_slack_ns,0.004898
tss_top,max_delays_ns,16.111
tss_top,period_ns,1.111
tss_top,setup_slack_ns,-0.061658
tss_top,synth_cells,86883
tss_top,timed_endpoints,60787
tss_top,wire_length_um,1.05051e+06
