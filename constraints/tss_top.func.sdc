source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the ram views are typical only, so their delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]

# test mode
# scan_en is held low in func. The flow leaves it free so that the shift paths get hold repair there too.
set scan_en_free [expr {[info exists ::env(TSS_SCAN_EN_FREE)] && $::env(TSS_SCAN_EN_FREE)}]
if {!$scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ring crossing
# clk and ring_clk are asynchronous. Each path between them ends on a tss_sync first stage or carries
# data held until a synchronized handshake, so it is bounded to one core period instead of timed.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# resets
# rst_n and ring_rst_n are asynchronous and only enter two-flop synchronizers, so each is bounded by
# its own clock period instead of timed.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# request ports
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [get_ports {req*_valid req*_data*}]
set_input_delay {*}$core -min 0 [get_ports {req*_valid req*_data*}]
set_output_delay {*}$core -max 500 [get_ports req*_ready]
set_output_delay {*}$core -min 0 [get_ports req*_ready]

# work add port
set_input_delay {*}$core -max 610 [get_ports {add_valid add_data*}]
set_input_delay {*}$core -min 0 [get_ports {add_valid add_data*}]
set_output_delay {*}$core -max 610 [get_ports add_ready]
set_output_delay {*}$core -min 0 [get_ports add_ready]

# grant ports
set_output_delay {*}$core -max 500 [get_ports grant*]
set_output_delay {*}$core -min 0 [get_ports grant*]

# scan enable, in the flow only
# It counts from the registers' mean clock arrival like the ports. From the clock's edge, every scan
# enable pin missed hold by up to 440 ps once the tree was built.
if {$scan_en_free} {
    set_input_delay {*}$core 0 [get_ports scan_en]
}

# scan ports of the core chains
set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ring ports
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
