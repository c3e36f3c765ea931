define_corners WC BC
foreach corner {WC BC} {
    foreach lib $::env(${corner}_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/$::env(TSS_REPORT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(TSS_SDC)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/$::env(TSS_REPORT_SOURCE)_paths.rpt

# logic depth: the combinational cells that a path passes
proc depth_of {path} {
    set depth 0
    foreach pin [$path pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [$pin is_top_level_port]} continue
        if {[get_property $pin direction] eq "output" && ![[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
            incr depth
        }
    }
    return $depth
}

# launching register or input port
proc start_of {path} {
    foreach pin [lreverse [$path pins]] {
        if {[$pin is_top_level_port]} {
            if {[get_full_name $pin] ni [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]} { return [get_full_name $pin] }
            continue
        }
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]} { return [get_full_name $pin] }
    }
    return ""
}

set file [open $report w]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $file [format "setup WNS %.1f ps, TNS %.1f ps at WC; hold worst %.1f ps at BC; ideal clocks, placement parasitics" \
    [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$hold * 1e12}]]

# failing endpoints by unit, with the worst path of each
puts $file ""
puts $file [format "%-20s %9s %9s %6s  %-52s %s" "unit" "failing" "worst ps" "depth" "startpoint" "endpoint"]
set units {}
foreach end [find_timing_paths -corner WC -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set endpoint [get_full_name [lindex [[$end path] pins] 0]]
    set unit [expr {[string first . $endpoint] > 0 ? [lindex [split $endpoint .] 0] : "(top)"}]
    if {[dict exists $units $unit]} {
        dict set units $unit count [expr {[dict get $units $unit count] + 1}]
    } else {
        dict set units $unit [dict create count 1 end $end]
    }
}
dict for {unit entry} $units {
    set end [dict get $entry end]
    set path [$end path]
    puts $file [format "%-20s %9d %9.1f %6d  %-52s %s" $unit [dict get $entry count] [expr {[$end slack] * 1e12}] \
        [depth_of $path] [start_of $path] [get_full_name [lindex [$path pins] 0]]]
}

# worst endpoints
puts $file ""
puts $file [format "%9s %6s  %-52s %s" "slack ps" "depth" "startpoint" "endpoint"]
foreach end [find_timing_paths -corner WC -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set path [$end path]
    set pins [$path pins]
    puts $file [format "%9.1f %6d  %-52s %s" [expr {[$end slack] * 1e12}] [depth_of $path] \
        [start_of $path] [get_full_name [lindex $pins 0]]]
}
close $file
report_checks -corner WC -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
puts [format "paths: setup WNS %.1f ps at WC, hold %.1f ps at BC, in %s" [expr {$setup * 1e12}] [expr {$hold * 1e12}] $report]
