# wire resistance and capacitance by layer, fitted to the last routed top's extraction
# With the platform's figures the fifth pass's estimate read -57.5 ps where the extraction read -103.5.
source $::env(TSS_FLOW)/tss_top/estimate_rc.tcl

# global route capacity by layer
# The platform takes a quarter of every layer's tracks. Over the banks the top's horizontal routes
# have only the third of M6 that each bank leaves free, and the 2 to 1 top's flanks reach the spine
# only through its two mouths, so the horizontal layers keep most of their tracks. With 60% of M2,
# 45% of M3 and 15% of M4 held back, the global route of the first 2 to 1 run kept 10,154
# overflowing cells after ten extra iterations, nearly all horizontal (6,357 over the banks, 3,300
# in the spine). The second run converged only with signals on M8, which the requirements keep for
# power (runs/outline_top.rst). On M2 to M7, trials on the third run's tree database kept 1,817
# overflowing cells after five extra iterations with 35% of M2 held back (801 over the banks, 956 in
# the spine), and 454 after five and 100 after ten with 20%; the third run's own global route with 20%
# kept 39 overflows after 30 iterations. M2 and M3 then carry more of the
# detailed router's faults than at 60% and 45% (runs/route_top.rst).
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5-M7 0.05

# legalization with room to leave a bank
# Design repair at global route puts repeaters along long nets, also over a bank, where there are no
# rows. One such repeater (wire40645) was more than the legalizer's default 500 sites or 100 rows
# from any free site, and the stage stopped (DPL-0036). The legalizer may now move a cell up to
# 50 um, more than half a bank's width or height.
if {[info commands orfs_detailed_placement] eq ""} {
    rename detailed_placement orfs_detailed_placement
    proc detailed_placement {args} {
        orfs_detailed_placement -max_displacement {50 50} {*}$args
    }
}

# setup repair after global routing, with a margin for the extraction
# The routed top's worst setup path, from a bank output into the scoreboard, met timing here and
# missed by 72.8 ps once extracted.
set ::env(SETUP_SLACK_MARGIN) $::env(TSS_ROUTE_SETUP_MARGIN)

# hold repair after global routing, with a smaller margin and bound
# With the tree stage's 20 ps margin, repair here went on at two buffers an iteration with the
# total hold slack unchanged (1,641 buffers in 820 iterations, at -8.5 ps total), to the bound of
# 6% of the instances. The figure that counts is hold at FF on the extracted layout.
set ::env(HOLD_SLACK_MARGIN) $::env(TSS_ROUTE_HOLD_MARGIN)
set ::env(TSS_HOLD_BUFFER_PERCENT) $::env(TSS_ROUTE_HOLD_BUFFER_PERCENT)

source $::env(TSS_FLOW)/tss_top/repair.tcl

# pin-dense cells spread before the global route
# The fourth 2 to 1 run's detailed route ended its eleventh iteration with all 168 violations left in
# two windows of the spine, shorts and end-of-line keep-outs on M2 to M4, and did not converge. On its
# placed top the two densest 5 x 5 um tiles of the die, by signal pins, lie in the first window (488
# and 458 pins against a mean of 272 a tile), packed with OA33x2 cells, and the second holds 149
# OAI22x1 cells in 75 um2, at a cell density of only 0.39 to 0.45. Cells of five or more signal pins,
# at most two sites wide a pin, get a site of padding on each side, and the legalizer moves them
# apart. The padding holds for every later legalization of this stage. Legalizing moves cells under
# 2 um (1.3 um on the placed top, 1.6 um in the fifth 2 to 1 run's stage), so tiles as dense in pins
# stay. The densest of them, at the spine's west mouth, the floorplan thins (flow/tss_top/macros.tcl).
set spread {}
set spread_cells 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore] || [$master isBlock]} continue
        set pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
        }
        set sites [expr {[$master getWidth] / [[$master getSite] getWidth]}]
        if {$pins >= $::env(TSS_SPREAD_PINS) && 2 * $pins >= $sites} { lappend spread [$master getName] }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $spread} { incr spread_cells }
}
if {![llength $spread]} {
    utl::error FLW 930 "no pin-dense master found to spread"
}
set_placement_padding -masters $spread -left 1 -right 1
detailed_placement
puts "route: $spread_cells cells of [llength $spread] pin-dense masters padded by a site on each side and legalized"
