# nikau_itp top level: limits from the Nikau-ITP block implementation specification
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"               # the top routes M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.44]         # fetch lookup inputs

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_ns = [0.0, 0.56]        # prediction outputs

[[timing.port]]
name = "retire_*"
modes = ["func"]
input_ns = [0.0, 0.68]         # the back end is far
output_ns = [0.0, 0.68]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_min_lookup_latency_cycles"
min = 6                        # lookup latency unchanged at six core cycles

[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 6

[[goal]]
figure = "bench_train_updates_per_kcycle"
min = 500                      # one update every two cycles with both lookup ports busy

[[goal]]
figure = "die_area_um2"
max = 133256                   # outline fixed at RTL freeze: an L in a 394.2 by 338.04 um box (the figure counts the box)
