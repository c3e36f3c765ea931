# slack with the extracted parasitics read for each corner
# The flow's report reads them once for all corners, which leaves the fast corner's hold a few ps off.
# A search for paths frees the paths that the search before it found, so each list is read whole
# before the next search (summed after it, the final report of the ECO'd top crashed).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set failing [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set count [llength $failing]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        # the worst of every path group's worst path: a search with no count gives one group's
        set worst ""
        foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts [format "final: %s %s worst %.1f ps, total %.1f ps, %d failing endpoints" $corner $side $worst $total $count]
    }
}
