set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, with every flop at its scan size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# Taps and the buffers of placement repair come on top of the synthesized cells. They are allowed
# for here, so that the placed bank lands on its utilization. The core keeps one row pair from the
# south and north edges, so that the outer rails get their vias to the M5 straps.
set placed_area [expr {$cell_area * (1.0 + $::env(TSS_PLACE_GROWTH)) + $macro_area}]
set core_area [expr {$placed_area / $::env(TSS_UTILIZATION)}]
set aspect $::env(TSS_ASPECT)
set margin 0.54
set column 0.432
set height [expr {(2 * $aspect * $margin + sqrt(pow(2 * $aspect * $margin, 2) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set height [expr {$margin * round($height / $margin)}]
set width [expr {$column * round($core_area / ($height - 2 * $margin) / $column)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $width $height]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $margin $width [expr {$height - $margin}]"
