set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# ports in netlist order, inputs west of clk and outputs east of it
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs $name
    } else {
        lappend inputs $name
    }
}
set ports [concat $inputs clk $outputs]

# every port on the south edge, centred, on M5 tracks
# The pitch is four M5 tracks, so that the top can reach each pin from the channel without jogs.
set pitch [expr {4 * 0.048}]
set span [expr {$pitch * ([llength $ports] - 1)}]
set start [expr {0.012 + 0.048 * round(($width - $span) / 2 / 0.048)}]
set x $start
foreach name $ports {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "pins: %d on the south edge from %.3f to %.3f um" [llength $ports] $start [expr {$start + $span}]]
