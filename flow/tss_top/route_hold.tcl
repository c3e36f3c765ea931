# hold after the setup rounds
# The seventh 2 to 1 run's rounds ended setup at +30.0 ps, and hold then read -21.8 ps on the same
# estimate (-222.3 ps in all), at core state registers: the rounds' swaps, sizes and moves are not
# checked for hold. Hold is repaired once more by the stage's own repair, and the new cells are
# legalized and their nets routed again. On that run's global-route database (a session outside the
# flow) this put in 28 buffers and 74 more in chains at 46 endpoints, and its design repair 25
# buffers on 21 nets over the slew margin; it then read +7.1 ps of hold and -1.0 ps of setup, so the
# stage ends short of its setup margin, and the next setup repair is the ECO's.
estimate_parasitics -global_routing
set hold_before [sta::worst_slack_cmd min]
set setup_before [sta::worst_slack_cmd max]
if {$hold_before < $::env(HOLD_SLACK_MARGIN) * 1e-12} {
    # the stage's own repair (flow/tss_top/repair.tcl): port nets kept, the buffer bound, the chains at
    # the pins and design repair for slews after them
    repair_timing_helper -hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_hold.rpt
    estimate_parasitics -global_routing
}
utl::info FLW 938 [format "hold after the setup rounds: worst slack %.1f ps before, %.1f ps after; setup %.1f ps before, %.1f ps after" \
    [expr {$hold_before * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
