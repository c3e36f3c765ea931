# further setup repairs, on the wires of the rerouted nets
# On the fifth pass the stage's repair ended at +8.7 ps, and its own report read -57.5 ps once the
# repair's cells had been legalized, some moved up to 37.5 um, and their nets routed again. In the
# fifth 2 to 1 run a second round reached the margin again, and after its legalization, which moved no
# cell more than 1 um, and routing the stage read -15.3 ps, so rounds go on until the reading after
# routing holds the margin, at most TSS_ROUTE_REPAIR_ROUNDS of them.
set margin [expr {$::env(TSS_ROUTE_SETUP_MARGIN) * 1e-12}]
for {set round 2} {$round < 2 + $::env(TSS_ROUTE_REPAIR_ROUNDS)} {incr round} {
    estimate_parasitics -global_routing
    set before [sta::worst_slack_cmd max]
    if {$before >= $margin} break
    repair_timing -setup -setup_margin $::env(TSS_ROUTE_SETUP_MARGIN) -verbose
    set repaired [sta::worst_slack_cmd max]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    utl::info FLW 927 [format "setup repair round %d: worst slack %.1f ps before, %.1f ps repaired, %.1f ps after legalization and routing" \
        $round [expr {$before * 1e12}] [expr {$repaired * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
utl::info FLW 932 [format "setup after %d repair rounds: worst slack %.1f ps" [expr {$round - 1}] [expr {[sta::worst_slack_cmd max] * 1e12}]]

# cones that the floorplan review watches: the request queues' valid bits into the scoreboard, and the
# request ports at both ends of the north edge
set cones [list \
    "queue_valid" [get_pins -quiet {*u_req_in*queue_valid*/CLK}] \
    "port 0 inputs" [get_ports {req0_*}] \
    "port 3 inputs" [get_ports {req3_*}]]
foreach {name from} $cones {
    if {![llength $from]} {
        utl::error FLW 928 "no start points for the cone $name"
    }
    set path [lindex [find_timing_paths -from $from -path_delay max -group_path_count 1] 0]
    utl::info FLW 929 [format "cone %s: %d start points, worst setup slack %.1f ps to %s" $name [llength $from] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
