current_design view_case
create_clock -name core_clk -period 10000 [get_ports {clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 100 -clock [get_clocks {core_clk}] [get_ports {a b}]
set_output_delay 100 -clock [get_clocks {core_clk}] [get_ports {y}]
