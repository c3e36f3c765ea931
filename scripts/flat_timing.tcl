set corner $::env(FLAT_CORNER)

source [file dirname [info script]]/flat_load.tcl
source [file dirname [info script]]/flat_constraints.tcl

# annotation
report_parasitic_annotation

# worst and total slack, and the endpoints that miss
set misses 0
set rows {}
foreach check $::env(FLAT_CHECKS) {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-6} {
        puts "flat-timing: no $check path is timed at $corner"
        exit 1
    }
    set total [sta::total_negative_slack_cmd $side]
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set ok [expr {$worst >= 0}]
    if {!$ok} {
        incr misses
        report_checks -path_delay $side -format full_clock -fields {capacitance slew fanout} -digits 1
    }
    lappend rows [format "%-6s %-6s %10.1f %11.1f %10d  %s" $corner $check [expr {$worst * 1e12}] [expr {$total * 1e12}] \
        $failing [expr {$ok ? "ok" : "MISS"}]]
}
foreach row $rows {
    puts "flat-timing-row $row"
}
exit [expr {$misses ? 1 : 0}]
