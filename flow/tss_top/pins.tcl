set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# pins in order along one edge between two points, on the tracks of a layer that the core grid's
# straps on that layer leave free
# A pin under a strap pair has no track of its own layer to leave by, and its route had to turn on a
# horizontal layer at the die's edge, which above a bank has none.
proc line_up {names layer offset pitch edge from to} {
    lassign $::env(TSS_${layer}_STRAPS) strap_offset strap_pitch strap_width strap_spacing
    set clear 0.5
    set span [expr {2 * $strap_width + $strap_spacing}]
    set tracks {}
    for {set x [expr {$offset + $pitch * ceil(($from - $offset) / $pitch)}]} {$x <= $to} {set x [expr {$x + $pitch}]} {
        set phase [expr {fmod($x - $strap_offset + $strap_width / 2 + $clear, $strap_pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
        if {$phase > $span + 2 * $clear} { lappend tracks $x }
    }
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
    set size [expr {$layer eq "M7" ? {0.032 0.256} : {0.024 0.192}}]
    set y [expr {$edge eq "north" ? $height : 0}]
    set last [expr {max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set x [lindex $tracks [expr {round(double($index) * ([llength $tracks] - 1) / $last)}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        incr index
    }
}

# bank columns, as the macro placement puts them
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster tss_bank] getWidth]]
set west_x [expr {0.048 * round(($width - 2 * $bank_width - $::env(TSS_CHANNEL)) / 2 / 0.048)}]
set east_x [expr {$west_x + $bank_width + $::env(TSS_CHANNEL)}]
set margin [expr {$::env(TSS_EDGE) + 1.0}]

# north edge in mesh order: port 0 over the west flank, port 1 over the upper west bank, work add over
# the upper channel, port 2 over the upper east bank and port 3 over the east flank
# The pins are on M7, which crosses the upper banks. Each group keeps 1 um from the banks' edges, and
# ports 0 and 3 take the half of their flank next to the banks, since their registers sit at the
# scoreboard and their grants come from it.
set flank [expr {$west_x / 2}]
set spans [list \
    {req0_* grant0_*} [list [expr {$west_x - $flank}] [expr {$west_x - 1.0}]] \
    {req1_* grant1_*} [list [expr {$west_x + 1.0}] [expr {$west_x + $bank_width - 1.0}]] \
    {add_*} [list [expr {$west_x + $bank_width + 0.5}] [expr {$east_x - 0.5}]] \
    {req2_* grant2_*} [list [expr {$east_x + 1.0}] [expr {$east_x + $bank_width - 1.0}]] \
    {req3_* grant3_*} [list [expr {$east_x + $bank_width + 1.0}] [expr {$east_x + $bank_width + $flank}]]]
set north 0
foreach {group span} $spans {
    set names [ports $group]
    line_up $names M7 0.016 0.064 north {*}$span
    incr north [llength $names]
}

# south edge at the lower channel: clock, reset and scan
set channel_west [expr {$west_x + $bank_width}]
set channel_east $east_x
set south [concat [ports {scan_in*}] rst_n clk scan_en [ports {scan_out*}]]
line_up $south M5 0.012 0.048 south [expr {$channel_west + 1.0}] [expr {$channel_east - 1.0}]

# southeast corner: the ring, on M7 over the east flank
set ring [concat ring_clk ring_rst_n [ports {ring_in_* ring_out_*}]]
set span [expr {0.256 * [llength $ring]}]
line_up $ring M7 0.016 0.064 south [expr {$width - $margin - $span}] [expr {$width - $margin}]
puts "pins: $north north, [llength $south] at the lower channel, [llength $ring] at the southeast corner"
