# slack with the extracted parasitics read for each corner
# The flow's report reads them once for all corners, which leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set failing [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $side] 0] slack]
        set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
        puts [format "final: %s %s worst %.1f ps, total %.1f ps, %d failing endpoints" $corner $side $worst $total [llength $failing]]
    }
}
