set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set edge $::env(TSS_EDGE)
set halo $::env(MACRO_ROWS_HALO_Y)

proc by_master {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found [list [$inst getName] $inst] }
    }
    return [lsort -index 0 $found]
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# banks: two above the spine in R0 and two below in MX, so that every bank's port edge faces the spine,
# centred east to west
set banks [by_master tss_bank]
if {[llength $banks] != 4} {
    utl::error FLW 908 "four tss_bank instances expected, found [llength $banks]"
}
lassign [size_of [lindex $banks 0 1]] bank_width bank_height
set spine_bottom [expr {$edge + $bank_height}]
set spine_top [expr {$height - $edge - $bank_height}]
set west_x [expr {0.048 * round(($width - 2 * $bank_width - $::env(TSS_CHANNEL)) / 2 / 0.048)}]
set east_x [expr {$west_x + $bank_width + $::env(TSS_CHANNEL)}]
set places [list \
    [list $west_x $spine_top R0] [list $east_x $spine_top R0] \
    [list $west_x $edge MX] [list $east_x $edge MX]]
foreach bank $banks place $places {
    lassign $bank name inst
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "macros: %s %s at %.3f %.3f" $name $orientation $x $y]
}

# M6 blockages over the banks, from the obstruction in the bank's abstract
# The flow reads a copy of the abstract without it, since the global router would take M7 from the
# top above every obstructed strip.
set file [open $::env(TSS_BANK_LEF)]
set layer ""
set strips {}
set obstruction 0
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
    if {!$obstruction || [regexp {LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer eq "M6" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        lappend strips [list $x1 $y1 $x2 $y2]
    }
}
close $file
if {![llength $strips]} {
    utl::error FLW 910 "no M6 obstruction in $::env(TSS_BANK_LEF)"
}
set m6 [[ord::get_db_tech] findLayer M6]
foreach bank $banks {
    set inst [lindex $bank 1]
    set box [$inst getBBox]
    foreach strip $strips {
        lassign $strip x1 y1 x2 y2
        if {[$inst getOrient] eq "MX"} {
            lassign [list [expr {$bank_height - $y2}] [expr {$bank_height - $y1}]] y1 y2
        }
        odb::dbObstruction_create $block $m6 \
            [expr {[$box xMin] + [ord::microns_to_dbu $x1]}] [expr {[$box yMin] + [ord::microns_to_dbu $y1]}] \
            [expr {[$box xMin] + [ord::microns_to_dbu $x2]}] [expr {[$box yMin] + [ord::microns_to_dbu $y2]}]
    }
}
puts "macros: [llength $strips] M6 blockages over each bank"

# descriptor rams: both facing pairs in the east flank, one beside each bank row
# The descriptor store selects across all four RAMs in one cycle. With the pairs against the die's
# outer edges, 273 um apart, its candidate row missed by 289 ps as placed, its wires spanning the die.
# Level with the spine they stood in its mouths, and about half of a global-route trial's overflow
# lay in the 10 um column between the west pair and the banks. With one pair beside the lower bank
# row in each flank, the store's registers spread over 289 um and a trial global route read -511 ps
# from a fetch register to the work parity even with SLVT. With both pairs in the east flank, beside
# the lower and the upper bank row, the same trial read -41 ps in the store (runs/outline_top.rst).
# Beside the banks they block only horizontal tracks that the banks block already. Each pair's pins
# face each other across its pin channel.
set rams [by_master fakeregfile_128x64]
if {[llength $rams] != 4} {
    utl::error FLW 909 "four descriptor rams expected, found [llength $rams]"
}
lassign [size_of [lindex $rams 0 1]] ram_width ram_height
set channel $::env(TSS_PIN_CHANNEL)
set centre [expr {$width / 2}]
set rows_width [expr {2 * $bank_width + $::env(TSS_CHANNEL)}]
set y [expr {0.54 * round(($spine_bottom - $halo - 1.0 - $ram_height) / 0.54)}]
set pin_channels {}
set y_upper [expr {0.54 * round(($spine_top + $halo + 1.0) / 0.54)}]
set east_flank [expr {$centre + $rows_width / 2 + $halo}]
foreach pair {0 1} west [list $east_flank $east_flank] pair_y [list $y $y_upper] {
    set y $pair_y
    set ram_west [expr {0.048 * round($west / 0.048)}]
    set ram_east [expr {0.048 * round(($west + $ram_width + $channel) / 0.048)}]
    lassign [lindex $rams [expr {2 * $pair}]] west_name
    lassign [lindex $rams [expr {2 * $pair + 1}]] east_name
    place_macro -macro_name $west_name -location [list $ram_west $y] -orientation MY
    place_macro -macro_name $east_name -location [list $ram_east $y] -orientation R0
    lappend pin_channels [list [expr {$ram_west + $ram_width}] $y $ram_east [expr {$y + $ram_height}]]
    puts [format "macros: %s MY at %.3f, %s R0 at %.3f, y %.3f" $west_name $ram_west $east_name $ram_east $y]
}

# context ram: at the top of the spine's centre, under the request decode
foreach ram [by_master fakeram7_64x28] {
    lassign $ram name inst
    lassign [size_of $inst] ram_width ram_height
    set x [expr {0.048 * round(($centre - $ram_width / 2) / 0.048)}]
    set y [expr {$spine_top - $halo - 0.5 - $ram_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    puts [format "macros: %s R0 at %.3f %.3f" $name $x $y]
}

# pin and bank channels
# Cells in a pin channel would crowd the ram pins' escape routes. Logic in the channel between two
# banks reaches the rest of the top only across a bank, where the bank leaves the top a third of M6
# as its one horizontal layer. The placer keeps logic out of both, and the clock trunk and the scan
# port buffers are still put in the lower bank channel.
foreach y [list $edge $spine_top] {
    lappend pin_channels [list [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]]
}
foreach box $pin_channels {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}

# relief at the spine's west mouth
# Three runs put their densest tiles in the spine's west mouth, just east of the bank rows' west edge
# and in the lower half of the spine: the fourth 2 to 1 run's detailed route kept its last violations
# at x 85 to 95 um, y 50 to 65 um, and the sixth run's tree database has three of its 5 x 5 um tiles
# over 400 signal pins at x 80 to 85 um, y 50 to 65 um (436 to 470 pins, against a mean of about 270),
# where its global route kept overflowing, horizontally, through the nets that cross the mouth. Soft
# blockages in upright stripes keep a share of that window free of the placer's logic, so that its
# cells and their pins spread into the spine and the flank, and the tracks stay for the crossing nets.
# Repair buffers may still go there. TSS_MOUTH_RELIEF: depth into the spine from the banks' west edge,
# height from the spine's bottom, in um, and the share blocked.
# A share of 0 puts no stripe.
lassign $::env(TSS_MOUTH_RELIEF) depth rise share
set period 2.7
set stripe [expr {0.054 * round($share * $period / 0.054)}]
set x [expr {$west_x + 0.5}]
set stripes 0
while {$share > 0 && $x + $stripe <= $west_x + $depth} {
    set box [list $x [expr {$spine_bottom + $halo}] [expr {$x + $stripe}] [expr {$spine_bottom + $rise}]]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    set x [expr {$x + $period}]
    incr stripes
}
if {$share > 0 && !$stripes} {
    utl::error FLW 933 "no relief stripe fits the spine's west mouth"
}
puts [format "macros: %d relief stripes of %.3f um every %.1f um at the spine's west mouth" $stripes $stripe $period]

