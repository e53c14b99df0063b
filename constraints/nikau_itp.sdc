source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SDC_MODE to func or shift and holds scan_en and test_mode by case analysis. Synthesis and layout
# leave it unset, so both stay free and the shift paths get hold repair at the functional period.
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB CLOCK
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# TEST CONTROL
if {[info exists ::env(SDC_MODE)]} {
    set test_value [expr {$mode eq "shift" ? 1 : 0}]
    # scan_en is 1 in shift and 0 in function
    set_case_analysis $test_value [get_ports scan_en]
    # test_mode bypasses the reset synchronizers in shift only
    set_case_analysis $test_value [get_ports test_mode]
}

# DRIVERS AND LOADS
# Neighbouring blocks drive every input from a moderate buffer and see each output through about 50 um of wire.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# LOOKUP AND PREDICTION
set core_edge [at_mean_arrival core_clk]
set lookup_inputs [get_ports fetch_*]
set_input_delay {*}$core_edge -max 440 $lookup_inputs
set_input_delay {*}$core_edge -min 0 $lookup_inputs

set prediction_outputs [get_ports pred_*]
set_output_delay {*}$core_edge -max 560 $prediction_outputs
set_output_delay {*}$core_edge -min 0 $prediction_outputs

# RETIRE
set retire_inputs [get_ports {retire_valid retire_taken* retire_fp* retire_ijmp* retire_pc* retire_target* retire_mispredict retire_meta*}]
set_input_delay {*}$core_edge -max 680 $retire_inputs
set_input_delay {*}$core_edge -min 0 $retire_inputs
set_output_delay {*}$core_edge -max 680 [get_ports retire_ready]
set_output_delay {*}$core_edge -min 0 [get_ports retire_ready]

# APB
set apb_edge [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# TEST
# Test pins get a fifth of the core period: 250 ps in function, 2 ns in shift.
set test_budget [expr {$core_period / 5}]
set_input_delay {*}$core_edge -max $test_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$apb_edge -max $test_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports scan_en]

# test_mode reaches apb_pready through the reset bypass, so it is timed against apb_clk alone. Its paths into
# the core domain then fall under the crossing bound below.
set_input_delay {*}$apb_edge -max $test_budget [get_ports test_mode]
set_input_delay {*}$apb_edge -min 0 [get_ports test_mode]

set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_edge -max $test_budget $core_chain_inputs
set_input_delay {*}$core_edge -min 0 $core_chain_inputs
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_edge -max $test_budget $core_chain_outputs
set_output_delay {*}$core_edge -min 0 $core_chain_outputs

set_input_delay {*}$apb_edge -max $test_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_edge -max $test_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[16]}]

# CLOCK CROSSINGS
# Every path between the clocks ends in an itp_sync first stage or in a register that one enables. One core period
# bounds the skew of held configuration bits well inside the synchronizer's latency.

# acknowledge and status into the APB domain
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# request and held configuration into the core domain
set_max_delay -ignore_clock_latency 1250 -from [get_clocks apb_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# RESETS
# Assertion is asynchronous and release goes through the domain's synchronizer. The bound of one period of the
# reset's own clock lets assertion reach retire_ready or apb_pready within that cycle.
set_max_delay -ignore_clock_latency 1250 -from [get_ports core_rst_n]
# asynchronous assertion has no hold relation
set_false_path -hold -from [get_ports core_rst_n]

# APB reset, bounded to the APB period
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
# asynchronous assertion has no hold relation
set_false_path -hold -from [get_ports apb_rst_n]
