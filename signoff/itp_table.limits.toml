# itp_table partition: limits from the Nikau-ITP block implementation specification
kind = "block"
kit = "asap7"
cells = 38000                  # twice the planned 19,000 cells of one partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"               # partitions route M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.5 # each macro counts at 1.5 mW for IR analysis

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.040]
