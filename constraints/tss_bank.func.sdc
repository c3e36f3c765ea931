source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]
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
# scan_en is held low in func. The flow leaves it free so that the shift paths get hold repair there too.
set scan_en_free [expr {[info exists ::env(TSS_SCAN_EN_FREE)] && $::env(TSS_SCAN_EN_FREE)}]
if {!$scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_load 5 [all_outputs]
if {![info exists ::tss_abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# operation and response ports
# The top launches every input from a register on the edge before the bank's input register, and takes
# every output into its own logic before its response register. The top keeps 700 ps of the cycle on
# the way in (wire across the channel) and 850 ps on the way out (wire and the join select).
set core [at_mean_arrival clk]
set inputs [get_ports {rst in_* scan_in}]
set outputs [get_ports {out_* stat_* scan_out}]
set_input_delay {*}$core -max 700 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 850 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan enable in the flow
# It counts from the registers' mean clock arrival like the ports. From the clock's edge every scan
# enable pin asked for a hold buffer once the tree was built.
if {$scan_en_free} {
    set_input_delay {*}$core 0 [get_ports scan_en]
}
