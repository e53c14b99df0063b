name,figure,value
itp_table,bench_lookup_latency_cycles,6
itp_table,bench_steady_end_ns,4051
itp_table,bench_steady_start_ns,676
itp_table,bench_train_updates_per_kcycle,1000
itp_table,cell_area_um2,2899.51
itp_table,core_area_um2,6940.08
itp_table,die_area_um2,7042.14
itp_table,excepted_endpoints,0
itp_table,exceptions,1
itp_table,hold_slack_ns,0.005465
itp_table,period_ns,1.25
itp_table,power_mw,19.8053
itp_table,setup_slack_ns,0.009311
itp_table,synth_cells,13021
itp_table,timed_endpoints,15306
itp_table,wire_length_um,213029
nikau_itp,bench_lookup_latency_cycles,6
nikau_itp,bench_steady_end_ns,4051
nikau_itp,bench_steady_start_ns,676
nikau_itp,bench_train_bound_updates_per_kcycle,15
nikau_itp,bench_train_updates_per_kcycle,1000
nikau_itp,cell_area_um2,5966.98
nikau_itp,core_area_um2,132830
nikau_itp,die_area_um2,133255
nikau_itp,excepted_endpoints,560
nikau_itp,exceptions,10
nikau_itp,hold_slack_ns,0.015167
nikau_itp,max_delays_ns,11.25
nikau_itp,period_ns,1.25
nikau_itp,power_mw,181.612
nikau_itp,setup_slack_ns,0.06784
nikau_itp,synth_cells,17965
nikau_itp,timed_endpoints,43393
nikau_itp,wire_length_um,1.09689e+06
