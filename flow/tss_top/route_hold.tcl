# hold after the setup rounds
# The seventh 2 to 1 run's rounds ended setup at +30.0 ps, and hold then read -21.8 ps on the same
# estimate (-222.3 ps in all), at core state registers: the rounds' swaps, sizes and moves are not
# checked for hold. Hold is repaired once more, with the stage's margin and bound and the chains at
# the pins, and the new cells are legalized and their nets routed again. On that run's global-route
# database (a session outside the flow) this put in 28 buffers and 74 more in chains at 46
# endpoints, and then read +7.1 ps of hold and +14.8 ps of setup, the setup margin not held.
estimate_parasitics -global_routing
set hold_before [sta::worst_slack_cmd min]
set setup_before [sta::worst_slack_cmd max]
if {$hold_before < $::env(HOLD_SLACK_MARGIN) * 1e-12} {
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(TSS_HOLD_BUFFER_PERCENT) -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        utl::warn FLW 922 "hold repair stopped at $::env(TSS_HOLD_BUFFER_PERCENT)% of the instances in buffers"
    }
    mend_hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_hold.rpt
    estimate_parasitics -global_routing
}
utl::info FLW 938 [format "hold after the setup rounds: worst slack %.1f ps before, %.1f ps after; setup %.1f ps before, %.1f ps after" \
    [expr {$hold_before * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
