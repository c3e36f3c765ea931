source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the ram views are typical only, so their delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# test mode
# scan_en is held high for the whole of shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# every port
set shift [at_mean_arrival clk]
set inputs [get_ports {rst in_* scan_in}]
set outputs [get_ports {out_* stat_* scan_out}]
set_input_delay {*}$shift -max 4000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 4000 $outputs
set_output_delay {*}$shift -min 0 $outputs
