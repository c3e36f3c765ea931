# detailed route of the top in parts, each of at most TSS_ROUTE_PART_ITERATIONS iterations
# The 2 to 1 top's detailed route took 2 h 45 min for its first three iterations and did not end in
# 5 h 41 min. The router stops after the part's iterations and the part is written
# (5_2_route_part.odb, with its violations in the router's report) with the checksum of the global
# route that it grew from. The next part starts from it where that checksum still holds, and from the
# global route otherwise. The router keeps the wires that it finds, but it begins its own schedule
# again: on the bank, a part of two iterations (1,718, then 388 violations) went on with 395 for three
# iterations and then 8, 1 and none, and a second part of two iterations stayed at 395 throughout
# (runs/outline_top.rst). So every part after the first needs more than three iterations, and going
# on from a part took as many iterations in all as routing from the global route. A part is for
# reading a stopped route; the route itself is best one part, the default. The part that ends with no
# violation repairs antennas as the flow's own step does and writes 5_2_route.odb; any other part ends
# in an error, so that the stage counts as not done.
source $::env(SCRIPTS_DIR)/load.tcl

set part $::env(RESULTS_DIR)/5_2_route_part.odb
set part_of $::env(RESULTS_DIR)/5_2_route_part.txt
set grt_sum [lindex [exec sha1sum $::env(RESULTS_DIR)/5_1_grt.odb] 0]
set done_before 0
if {[file exists $part] && [file exists $part_of]} {
    set handle [open $part_of]
    lassign [read $handle] part_sum done_before
    close $handle
    if {$part_sum ne $grt_sum} {
        puts "route part: the global route changed since the last part, which is dropped"
        file delete $part $part_of
        set done_before 0
    }
}
if {[file exists $part]} {
    load_design 5_2_route_part.odb 5_1_grt.sdc
    puts "route part: going on from the last part, after $done_before iterations"
} else {
    load_design 5_1_grt.odb 5_1_grt.sdc
    set done_before 0
}
source_step_tcl PRE DETAIL_ROUTE
if {![grt::have_routes]} {
    utl::error FLW 934 "no global route to follow"
}
set_propagated_clock [all_clocks]

# the flow's own arguments (flow/scripts/detail_route.tcl)
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1]
# -droute_end_iter names the last iteration, counted from 0
set iterations $::env(TSS_ROUTE_PART_ITERATIONS)
set start [clock seconds]
detailed_route {*}$arguments -droute_end_iter [expr {$iterations - 1}]
set left [drt::detailed_route_num_drvs]
set done [expr {$done_before + $iterations}]
utl::info FLW 935 [format "route part: %d violations after at most %d iterations in all, this part %.0f minutes" \
    $left $done [expr {([clock seconds] - $start) / 60.0}]]

if {$left > 0} {
    orfs_write_db $part
    set handle [open $part_of w]
    puts $handle "$grt_sum $done"
    close $handle
    utl::error FLW 936 "route part written with $left violations; make top-route goes on from it"
}

# antennas, as in the flow's own step
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set rounds 1
    if {[repair_antennas]} {
        detailed_route {*}$arguments
    }
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$arguments
        incr rounds
    }
}
source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    utl::error FLW 937 "the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
file delete $part $part_of
