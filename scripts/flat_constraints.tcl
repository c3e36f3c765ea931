set root [file normalize [file dirname [info script]]/..]

# mode func, with clocks propagated once both levels have a tree
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $root/constraints/tss_top.func.sdc

# derates and uncertainty of the specification, set again after the constraints so that the figures rest on them
set rams [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 $rams
set_timing_derate -late -cell_delay 1.10 $rams
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
