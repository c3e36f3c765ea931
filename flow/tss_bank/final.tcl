# slack at each corner on the extracted parasitics
# The stock report reads the parasitics for the first corner only, so the fast corner's hold is
# read here again with them.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay] 0]
        puts [format "final: %s %s slack %.1f ps at %s" $corner [dict get {max setup min hold} $delay] \
            [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
}
