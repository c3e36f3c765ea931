set root [file normalize [file dirname [info script]]/..]

# one corner a session, so that no figure mixes two corners
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# both levels, the bank netlist linked into every copy
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tss_top
set banks [get_cells -filter "ref_name == tss_bank" *]
if {[llength $banks] != 4} {
    puts "flat: [llength $banks] instances of tss_bank in the top, not 4"
    exit 1
}

# parasitics, the bank's under each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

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
