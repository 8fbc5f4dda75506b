name,figure,value
fcc,bench_back_to_back_worst_wait_cycles_delay_1,49
fcc,bench_back_to_back_worst_wait_cycles_delay_2,31
fcc,bench_four_port_worst_wait_cycles,979
fcc,bench_hot_bank_worst_wait_cycles,706
fcc,bench_latency_cycles,9
fcc,bench_lookups_per_cycle,20.16
fcc,bench_mbist_cycles,5144
fcc,bench_peak_lookups_per_cycle,32
fcc,bench_workload_end_ns,6727.1
fcc,bench_workload_start_ns,2250.1
fcc,cell_area_um2,7701.45
fcc,core_area_um2,226118
fcc,die_area_um2,226748
fcc,excepted_endpoints,1834
fcc,exceptions,28
fcc,hold_slack_ns,-0.012824
fcc,max_delays_ns,46.821
fcc,multicycles,19
fcc,period_ns,1
fcc,power_mw,312.946
fcc,setup_slack_ns,-0.090018
fcc,synth_cells,27965
fcc,timed_endpoints,79372
fcc,wire_length_um,1.86002e+06
fcc_bank,bench_back_to_back_worst_wait_cycles_delay_1,49
fcc_bank,bench_back_to_back_worst_wait_cycles_delay_2,31
fcc_bank,bench_four_port_worst_wait_cycles,979
fcc_bank,bench_hot_bank_worst_wait_cycles,706
fcc_bank,bench_latency_cycles,9
fcc_bank,bench_lookups_per_cycle,20.16
fcc_bank,bench_mbist_cycles,5164
fcc_bank,bench_peak_lookups_per_cycle,32
fcc_bank,bench_workload_end_ns,6727.1
fcc_bank,bench_workload_start_ns,2250.1
fcc_bank,cell_area_um2,2689.98
fcc_bank,core_area_um2,15036.6
fcc_bank,die_area_um2,16115.6
fcc_bank,excepted_endpoints,0
fcc_bank,exceptions,8
fcc_bank,hold_slack_ns,0.010043
fcc_bank,period_ns,1
fcc_bank,power_mw,32.5666
fcc_bank,setup_slack_ns,0.014577
fcc_bank,synth_cells,19845
fcc_bank,timed_endpoints,16109
fcc_bank,wire_length_um,271968
