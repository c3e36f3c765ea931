# second setup repair, on the wires of the rerouted nets
# On the fifth pass the stage's repair ended at +8.7 ps, and its own report read -57.5 ps once the
# repair's cells had been legalized, some moved up to 37.5 um, and their nets routed again. A second,
# smaller round then moves few cells.
estimate_parasitics -global_routing
set before [sta::worst_slack_cmd max]
repair_timing -setup -setup_margin $::env(TSS_ROUTE_SETUP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 927 [format "second setup repair: worst slack %.1f ps before, %.1f ps after legalization and routing" \
    [expr {$before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
