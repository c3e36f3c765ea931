# thinned windows for the top's global placement (PRE_GLOBAL_PLACE_TCL)
# TSS_PLACE_THIN lists windows of five figures each: x1 y1 x2 y2 in um and the highest cell density
# that the placer may give the window, in percent. Each becomes a partial placement blockage, which
# the global placer fills with dummy cells. The legalizer would take such a blockage as a hard one
# and empty the window (seen on the bank), so flow/tss_top/place.tcl, after the global placement,
# takes them off again.
# The seventh 2 to 1 run's detailed route gathered its last violations in x 110 to 130 um, y 60 to 80
# um, where the scoreboard's logic that feeds the way queue sits with few registers and more nets
# pass over than anywhere beside it (runs/outline_top.rst, Rebuilt on a new machine).
set windows $::env(TSS_PLACE_THIN)
if {[llength $windows] % 5 != 0} {
    utl::error FLW 950 "TSS_PLACE_THIN needs five figures a window: x1 y1 x2 y2 density"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set made 0
foreach {x1 y1 x2 y2 density} $windows {
    lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] bx1 by1 bx2 by2
    if {$bx1 >= $bx2 || $by1 >= $by2 || $bx1 < [$core xMin] || $by1 < [$core yMin] \
            || $bx2 > [$core xMax] || $by2 > [$core yMax] || $density <= 0 || $density >= 100} {
        utl::error FLW 951 "TSS_PLACE_THIN window $x1 $y1 $x2 $y2 at $density% is not a window of the core below 100%"
    }
    set blockage [odb::dbBlockage_create $block $bx1 $by1 $bx2 $by2]
    $blockage setMaxDensity [expr {double($density)}]
    incr made
    puts [format "place: window x %g-%g y %g-%g um thinned to %g%% for the global placement" $x1 $x2 $y1 $y2 $density]
}
set ::tss_place_thin $made
