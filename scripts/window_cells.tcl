# cells, cell area and signal pins of 20 x 20 um windows of a top database
# A reading for the run records; no flow step calls it. Cells are counted by their centre, macros
# and fill left out. Each window is x1 y1 x2 y2 in um.
#   openroad -exit -no_init -threads 1 scripts/window_cells.tcl   with   WINDOW_DB=<database>
#   WINDOW_BOXES="x1 y1 x2 y2 ..."
read_db $::env(WINDOW_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set boxes $::env(WINDOW_BOXES)
if {[llength $boxes] == 0 || [llength $boxes] % 4 != 0} {
    error "window_cells: WINDOW_BOXES needs four figures a window"
}
foreach {wx1 wy1 wx2 wy2} $boxes {
    set area 0.0
    set cells 0
    set pins 0
    set flops 0
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$x < $wx1 || $x >= $wx2 || $y < $wy1 || $y >= $wy2} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                incr pins
            }
        }
        if {[$master isSequential]} {
            incr flops
        }
        dict incr masters [regsub {_ASAP7.*} [$master getName] {}]
    }
    set window [expr {($wx2 - $wx1) * ($wy2 - $wy1)}]
    puts [format "x %g-%g y %g-%g um: %d cells, %.1f%% of the area, %d flops, %d signal pins (%.2f per um2)" \
        $wx1 $wx2 $wy1 $wy2 $cells [expr {100.0 * $area / $window}] $flops $pins [expr {$pins / double($window)}]]
    puts "  most used: [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 11]"
}
