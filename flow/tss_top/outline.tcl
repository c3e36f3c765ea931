set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# top cells with every flop at its scan size, top rams, and the bank's outline
set cell_area 0.0
set ram_area 0.0
set ram_height 0.0
set bank ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master getName] eq "tss_bank"} {
        set bank [list $width $height]
    } elseif {[$master isBlock]} {
        set ram_area [expr {$ram_area + ($width + 2 * $::env(MACRO_ROWS_HALO_X)) * ($height + 2 * $::env(MACRO_ROWS_HALO_Y))}]
        set ram_height [expr {max($ram_height, $height)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
if {$bank eq ""} {
    utl::error FLW 907 "no tss_bank instance"
}
lassign $bank bank_width bank_height

# two rows of banks with the channel between each pair and the spine between the rows
# The top's cells take the spine at the spine utilization. Where they need more than a spine of the
# bank rows' width, the die widens to the plan's aspect and the spine reaches past the banks on
# both sides, with top logic beside the bank rows.
set row_pair 0.54
set edge $::env(TSS_EDGE)
set halo $::env(MACRO_ROWS_HALO_X)
set rows_width [expr {2 * $bank_width + $::env(TSS_CHANNEL) + 2 * $edge}]
set banks_area [expr {4 * ($bank_width + 2 * $halo) * ($bank_height + 2 * $halo)}]
set logic_area [expr {$cell_area * (1.0 + $::env(TSS_PLACE_GROWTH)) / $::env(TSS_SPINE_UTILIZATION) + $ram_area}]
set aspect $::env(TSS_TOP_ASPECT)

# the die stays within the specification's area, so the spine's utilization gives way above it
set area [expr {min($banks_area + $logic_area, $::env(TSS_DIE_AREA_LIMIT))}]
set width [expr {max($rows_width, sqrt($area * $aspect))}]
set width [expr {0.432 * floor($width / 0.432)}]
set height [expr {max($area / $width, 2 * ($edge + $bank_height) + $ram_height + 2 * $halo + 2.0)}]
set height [expr {$row_pair * floor($height / $row_pair)}]
set spine [expr {$height - 2 * ($edge + $bank_height)}]
puts [format "outline: cells %.1f um2, rams %.1f um2, bank %.3f x %.3f um, spine %.2f um, die %.3f x %.3f um (%.2f to 1, %.0f um2), spine utilization %.3f" \
    $cell_area $ram_area $bank_width $bank_height $spine $width $height [expr {$width / $height}] [expr {$width * $height}] \
    [expr {$cell_area * (1.0 + $::env(TSS_PLACE_GROWTH)) / ($width * $height - $banks_area - $ram_area)}]]

# the core keeps a row pair from the south and north edges, so that the outer rails get their vias
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $row_pair $width [expr {$height - $row_pair}]"
