# the bank's func view with a period that its source does not set and a port that the bank lacks
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 10.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 700.0000 -clock [get_clocks {clk}] -max [get_ports {in_tags[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_load -pin_load 5.0000 [get_ports {out_valid}]
