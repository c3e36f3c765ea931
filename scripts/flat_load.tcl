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
