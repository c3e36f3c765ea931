# port buffer on the scan output
# The chain is stitched after the ports were buffered, so the last scan flop drives scan_out directly.
set block [ord::get_db_block]
set scan_out [$block findBTerm scan_out]
set location [list [ord::dbu_to_microns [[$scan_out getBBox] xMin]] 1.0]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$scan_out getNet] getName]] -load_pins [get_ports scan_out] \
    -location $location -buffer_name output_scan_out -net_name scan_out

# ram clock pins off the clock net
# The tree builder would put the rams on a macro tree of their own, clocked apart from the flops.
# Their pins are hung on the register tree once it is built.
set ::tss_ram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL"} continue
        lappend ::tss_ram_clocks $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $::tss_ram_clocks] ram clock pins taken off the clock net"

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, more than any layer has, so the tree builder
# would size for far more wire delay than the router gives the tree on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
