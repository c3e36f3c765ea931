set block [ord::get_db_block]

# clock wires estimated on M5, where the tree is routed, instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# macro clock pins leave the tree builder
# The tree builder would put the rams and banks on one macro tree of their own, apart from the flops.
# The clock pins are hung on the finished register tree instead.
set ::tss_macro_clocks {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::tss_macro_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
foreach pin $::tss_macro_clocks {
    lassign $pin name terminal
    [[$block findInst $name] findITerm $terminal] disconnect
}
puts "clock: [llength $::tss_macro_clocks] macro clock pins taken off clk"

# clock gates at clock buffer strength
# The gates are ICGx1 in RVT as synthesized, whose 200 ps output slew made the gated branches some
# 80 ps longer than the free ones. The tree builder then delayed every free branch to match.
set gate_master [lindex [get_lib_cells */$::env(TSS_CLOCK_GATE)] 0]
set gates 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {[get_property $inst ref_name] ne $::env(TSS_CLOCK_GATE)} {
        replace_cell $inst $gate_master
        incr gates
    }
}
puts "clock: $gates clock gates resized to $::env(TSS_CLOCK_GATE)"

# spine centre, between the bank rows and in line with the lower channel
set lower {}
set upper {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tss_bank"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        lappend lower [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
    } else {
        lappend upper [microns [$box yMin]]
    }
}
set lower [lsort -real -index 0 $lower]
set channel_x [expr {([lindex $lower 0 1] + [lindex $lower 1 0]) / 2}]
set spine_bottom [lindex $lower 0 2]
set spine_y [expr {($spine_bottom + [tcl::mathfunc::min {*}$upper]) / 2}]

# trunk: a buffer at the port, the lower channel on M5 and a buffer at the spine centre
# insert_buffer numbers the names that it is given, so the buffer and both its nets are renamed. The
# trunk's cell is not among the tree builder's buffers, which skips any net that one of its own drives.
proc trunk_buffer {net_name location buffer_name output_name} {
    insert_buffer -net $net_name -buffer_cell $::env(TSS_CLOCK_BUFFER) -location $location -buffer_name $buffer_name -net_name $output_name
    set inst [sta::sta_to_db_inst [get_cells $buffer_name*]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    $inst rename $buffer_name
    $output rename $output_name
    if {![llength [$input getBTerms]]} {
        $input rename $net_name
    }
    $output setSigType CLOCK
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {[microns [$port_box yMax]] + 1.0}]
trunk_buffer clk [list $channel_x $port_y] clk_port_buffer clk_trunk
trunk_buffer clk_trunk [list $channel_x $spine_y] clk_spine_buffer clk_spine
set ::tss_spine [list $channel_x $spine_y]
puts [format "clock: trunk from the port up the lower channel at x %.2f to the spine centre at y %.2f" $channel_x $spine_y]
