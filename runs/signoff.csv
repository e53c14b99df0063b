name,figure,value
itp_table,bench_lookup_latency_cycles,6
itp_table,bench_steady_end_ns,4051
itp_table,bench_steady_start_ns,676
itp_table,bench_train_updates_per_kcycle,1000
itp_table,cell_area_um2,2785.98
itp_table,core_area_um2,6735.96
itp_table,die_area_um2,6735.96
itp_table,excepted_endpoints,0
itp_table,exceptions,1
itp_table,hold_slack_ns,0.004518
itp_table,period_ns,1.25
itp_table,power_mw,19.6317
itp_table,setup_slack_ns,0.006286
itp_table,synth_cells,13021
itp_table,timed_endpoints,15348
itp_table,wire_length_um,219031
nikau_itp,bench_lookup_latency_cycles,6
nikau_itp,bench_steady_end_ns,4051
nikau_itp,bench_steady_start_ns,676
nikau_itp,bench_train_bound_updates_per_kcycle,15
nikau_itp,bench_train_updates_per_kcycle,1000
nikau_itp,cell_area_um2,6056.44
nikau_itp,core_area_um2,133255
nikau_itp,die_area_um2,133255
nikau_itp,excepted_endpoints,560
nikau_itp,exceptions,10
nikau_itp,hold_slack_ns,0.012538
nikau_itp,max_delays_ns,11.25
nikau_itp,period_ns,1.25
nikau_itp,power_mw,180.68
nikau_itp,setup_slack_ns,0.140176
nikau_itp,synth_cells,17959
nikau_itp,timed_endpoints,43445
nikau_itp,wire_length_um,1.09561e+06
