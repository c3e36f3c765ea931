set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_top [ord::dbu_to_microns [$core yMax]]

# way rams by master, in name order
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend rams [list [$inst getName] $inst]
    }
}
set rams [lsort -index 0 $rams]
if {[llength $rams] % 2} {
    utl::error FLW 901 "the way rams must come in pairs, found [llength $rams]"
}

# one row along the north edge, in pairs whose pin edges face each other across the pin channel
# A ram's pins are on its west edge in R0, so the west ram of each pair is mirrored (MY).
set pairs [expr {[llength $rams] / 2}]
set channel $::env(TSS_PIN_CHANNEL)
set pin_channels {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    lassign [lindex $rams [expr {2 * $pair}]] west_name west
    lassign [lindex $rams [expr {2 * $pair + 1}]] east_name east
    set ram_width [ord::dbu_to_microns [[$west getMaster] getWidth]]
    set ram_height [ord::dbu_to_microns [[$west getMaster] getHeight]]
    set centre [expr {$core_width * (2 * $pair + 1) / (2.0 * $pairs)}]
    set west_x [expr {0.048 * round(($centre - $channel / 2 - $ram_width) / 0.048)}]
    set east_x [expr {0.048 * round(($centre + $channel / 2) / 0.048)}]
    set y [expr {$core_top - $ram_height}]
    place_macro -macro_name $west_name -location [list $west_x $y] -orientation MY
    place_macro -macro_name $east_name -location [list $east_x $y] -orientation R0
    lappend pin_channels [list [expr {$west_x + $ram_width}] $y $east_x $core_top]
    puts [format "macros: %s MY at %.3f, %s R0 at %.3f, y %.3f" $west_name $west_x $east_name $east_x $y]
}

# pin channels
# Cells in a pin channel would crowd the ram pins' escape routes, so the placer keeps logic out of them.
foreach box $pin_channels {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}
