name,figure,value
itp_table,bench_lookup_latency_cycles,6
itp_table,bench_steady_end_ns,4051
itp_table,bench_steady_start_ns,676
itp_table,bench_train_updates_per_kcycle,1000
itp_table,cell_area_um2,2798.38
itp_table,core_area_um2,6940.08
itp_table,die_area_um2,7042.14
itp_table,excepted_endpoints,0
itp_table,exceptions,1
itp_table,hold_slack_ns,0.01001
itp_table,period_ns,1.25
itp_table,power_mw,19.6998
itp_table,setup_slack_ns,0.024856
itp_table,synth_cells,13021
itp_table,timed_endpoints,15346
itp_table,wire_length_um,209211
nikau_itp,bench_lookup_latency_cycles,6
nikau_itp,bench_steady_end_ns,4051
nikau_itp,bench_steady_start_ns,676
nikau_itp,bench_train_bound_updates_per_kcycle,15
nikau_itp,bench_train_updates_per_kcycle,1000
nikau_itp,cell_area_um2,6004.86
nikau_itp,core_area_um2,132830
nikau_itp,die_area_um2,133255
nikau_itp,excepted_endpoints,608
nikau_itp,exceptions,10
nikau_itp,hold_slack_ns,0.00617
nikau_itp,max_delays_ns,11.25
nikau_itp,period_ns,1.25
nikau_itp,power_mw,180.814
nikau_itp,setup_slack_ns,0.144989
nikau_itp,synth_cells,18027
nikau_itp,timed_endpoints,43719
nikau_itp,wire_length_um,1.10722e+06
nikau_itp-eco1,bench_lookup_latency_cycles,6
nikau_itp-eco1,bench_steady_end_ns,4051
nikau_itp-eco1,bench_steady_start_ns,676
nikau_itp-eco1,bench_train_bound_updates_per_kcycle,15
nikau_itp-eco1,bench_train_updates_per_kcycle,1000
nikau_itp-eco1,cell_area_um2,5775.88
nikau_itp-eco1,core_area_um2,132830
nikau_itp-eco1,die_area_um2,133255
nikau_itp-eco1,excepted_endpoints,618
nikau_itp-eco1,exceptions,10
nikau_itp-eco1,hold_slack_ns,0.008624
nikau_itp-eco1,max_delays_ns,11.25
nikau_itp-eco1,period_ns,1.25
nikau_itp-eco1,power_mw,178.338
nikau_itp-eco1,setup_slack_ns,0.054166
nikau_itp-eco1,synth_cells,17940
nikau_itp-eco1,timed_endpoints,43527
nikau_itp-eco1,wire_length_um,1.10068e+06
