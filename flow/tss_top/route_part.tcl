# detailed route of the top in parts, each within TSS_ROUTE_PART_MINUTES
# The 2 to 1 top's detailed route took 2 h 45 min for its first three iterations and did not end in
# 5 h 41 min (runs/outline_top.rst), longer than a working session, and the router writes nothing
# until it ends. So the route runs in the router's single-step mode (drt::step_dr), one iteration a
# step, with the arguments of route_step below. A part stops before a step that would end past
# TSS_ROUTE_PART_MINUTES (the last step's time added to the time spent; 0 for no limit) and is
# written (5_2_route_part.odb, with its violations in the router's report) with the checksum of
# the global route that it grew from, the count of steps done, the windows' growth and the count
# of violations left. The next part starts from it where that checksum still holds, and from the
# global route otherwise.
#
# A new session of the router knows no violations before its first step, and a step that rips up
# only the nets of windows with violations then finds none and reads 0 (on the bank, a part with 304
# violations read 0 after such a step). So the first step of a part that goes on from another is
# made in the router's rip-up mode 3, which works through every window and finds the violations
# again (on the bank: 304, then 322, then 16 after the next step); going on from a part costs that
# one iteration. That step has windows of 7 gcells at offset 0, as the router's first iteration
# has: on the bank, a first step at offset -5 stopped the router on a failed assertion (in
# initDR_mergeBoundaryPin), in mode 1 and in mode 3 alike.
# (Begun again with the router's own schedule, a part spent three iterations without progress; on
# the bank, 395 violations stayed 395 for three iterations.) Stopping the router's own
# detailed_route after some iterations and stepping on in the same session broke a net
# (DRT-0206 on the bank), so every step is of the single-step mode.
# The part that ends with no violation repairs antennas as the flow's own step does and writes
# 5_2_route.odb; any other part ends in an error, so that the stage counts as not done.
source $::env(SCRIPTS_DIR)/load.tcl

set part $::env(RESULTS_DIR)/5_2_route_part.odb
set part_of $::env(RESULTS_DIR)/5_2_route_part.txt
set part_report $::env(RESULTS_DIR)/5_2_route_part.rpt

# Before the first step of a part that goes on from another, the wires are taken off the nets of
# those of the last part's violations (its report, kept beside it) that lie over the D or SI pin of
# a scan flop. The router's pin access in a new session counts the wires already there, and these
# pins have one access point each: on the seventh 2 to 1 run's part after one iteration, five such
# pins (SDFHx1 D and SI) had it covered by another net's wire in violation there, and the router
# stopped with DRT-1231 (no access point) in its first step. Taking off the wires of every net that
# the violations name costs more than it saves: on that run's part after seven steps (1,156
# violations, 566 nets cleared), the first step left 19,539; on the bank, going on from 374
# violations with 203 nets cleared left 1,209, and without clearing 380, then 19, 4, 2, 2 and 0.
proc route_clear_nets {report} {
    if {![file exists $report]} {
        utl::error FLW 944 "the last part has no report of its violations ($report)"
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    # the boxes of every scan flop's D and SI pin, in bins of 2 um
    set bin [expr {2 * $dbu}]
    array set bins {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        foreach pin {D SI} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set box [$iterm getBBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                    lappend bins($bx,$by) [list $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names {}
    set violations 0
    set over 0
    foreach chunk [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
        incr violations
        if {![regexp {srcs:([^\n]*)} $chunk -> sources] ||
            ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $chunk -> a b c d]} {
            utl::error FLW 947 "a violation of the last part's report has no sources or no box"
        }
        lassign [lmap v [list $a $b $c $d] {expr {int(round($v * $dbu))}}] x1 y1 x2 y2
        set hit 0
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && !$hit} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin && !$hit} {incr by} {
                if {![info exists bins($bx,$by)]} continue
                foreach pin $bins($bx,$by) {
                    lassign $pin px1 py1 px2 py2
                    if {$px1 <= $x2 && $px2 >= $x1 && $py1 <= $y2 && $py2 >= $y1} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {!$hit} continue
        incr over
        # split at blanks, not as a Tcl list, since the names keep their backslashes
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set names $name 1
            }
        }
    }
    set cleared 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 945 "net $name of the last part's violations is not in the design"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    utl::info FLW 946 "route part: $over of the last part's $violations violations lie over a scan flop's D or SI pin; the wires of $cleared of their [dict size $names] nets taken off"
}
set grt_sum [lindex [exec sha1sum $::env(RESULTS_DIR)/5_1_grt.odb] 0]
set done 0
set growth 0.0
set left -1
if {[file exists $part] && [file exists $part_of]} {
    set handle [open $part_of]
    set fields [read $handle]
    close $handle
    lassign $fields part_sum done growth left
    if {[llength $fields] != 4 || $part_sum ne $grt_sum} {
        puts "route part: the global route changed since the last part, or the part is of an older kind; it is dropped"
        file delete $part $part_of $part_report
        set done 0
        set growth 0.0
        set left -1
    }
}
if {[file exists $part]} {
    load_design 5_2_route_part.odb 5_1_grt.sdc
    puts "route part: going on from the last part, after $done iterations"
    route_clear_nets $part_report
} else {
    load_design 5_1_grt.odb 5_1_grt.sdc
}
source_step_tcl PRE DETAIL_ROUTE
if {![grt::have_routes]} {
    utl::error FLW 934 "no global route to follow"
}
set_propagated_clock [all_clocks]

# the flow's own arguments (flow/scripts/detail_route.tcl)
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1]
set limit [expr {$::env(TSS_ROUTE_PART_MINUTES) * 60}]
set start [clock seconds]

proc route_write_part {part part_of grt_sum done growth left} {
    orfs_write_db $part
    file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt [file rootname $part].rpt
    set handle [open $part_of w]
    puts $handle "$grt_sum $done $growth $left"
    close $handle
    utl::info FLW 939 "route part written after $done iterations with $left violations"
}

# The arguments of step `row` (counted from 0, as the router counts its iterations), in the order of
# drt::step_dr: window size in gcells, window offset, maze iterations in a window, the costs of a
# violation, of a marked place and of a fixed shape, the decay of marks, the rip-up mode (1: every
# net of each window; 0: only the nets of windows with violations) and whether to keep to the
# guides. Steps 0 to 2 rip up every net and keep to the guides, at offsets 0, -2 and -5; step 0's
# arguments gave the bank the count of the router's own first iteration exactly (1,718). From step
# 3 on, the offsets walk 0 to -6 in turns of seven steps, and each turn doubles the costs of
# violations and marks (up to 32 times); the fixed-shape cost rises at steps 10, 15, 20, 30 and 40,
# and marks decay more slowly from steps 40 and 50. `growth` widens the windows from step 3 on: it
# grows by 2 gcells after a step that did not lower the count, shrinks by 0.2 after one that did,
# and stays within 0 to 18.
proc route_step {row growth} {
    if {$row < 3} {
        return [list 7 [lindex {0 -2 -5} $row] 3 8 [expr {$row == 0 ? 0 : 32}] 8 0.8 1 true]
    }
    set turn [expr {min(($row - 3) / 7, 5)}]
    set offset [expr {-(($row - 3) % 7)}]
    set size [expr {7 + int(round($growth))}]
    set drc_cost [expr {8 << $turn}]
    set marker_cost [expr {32 << $turn}]
    if {$row < 10} {
        set fixed_cost 16
    } elseif {$row < 15} {
        set fixed_cost 24
    } elseif {$row < 20} {
        set fixed_cost 32
    } elseif {$row < 30} {
        set fixed_cost 80
    } elseif {$row < 40} {
        set fixed_cost 400
    } else {
        set fixed_cost 800
    }
    set decay [expr {$row < 40 ? 0.8 : ($row < 50 ? 0.99 : 0.999)}]
    return [list $size $offset 8 $drc_cost $marker_cost $fixed_cost $decay 0 false]
}

# the steps; the count of violations that the last part left is its record's
if {$left != 0} {
    detailed_route {*}$arguments -single_step_dr
    set last_time 0
    set first 1
    while {$left != 0 && $done < 64} {
        if {$limit > 0 && [clock seconds] - $start + $last_time > $limit} {
            puts [format "route part: the next step would end past %d minutes" $::env(TSS_ROUTE_PART_MINUTES)]
            break
        }
        set arguments_of_step [route_step $done $growth]
        if {$first && $done > 0} {
            lset arguments_of_step 0 7
            lset arguments_of_step 1 0
            lset arguments_of_step 7 3
        }
        set first 0
        set step_start [clock seconds]
        drt::step_dr {*}$arguments_of_step
        set last_time [expr {[clock seconds] - $step_start}]
        set count [drt::detailed_route_num_drvs]
        if {$done >= 3} {
            if {$left >= 0 && $count >= $left} {
                set growth [expr {min($growth + 2.0, 18.0)}]
            } else {
                set growth [expr {max($growth - 0.2, 0.0)}]
            }
        }
        utl::info FLW 941 [format "route step %d (%s): %d violations, %.1f minutes" \
            $done $arguments_of_step $count [expr {$last_time / 60.0}]]
        set left $count
        incr done
    }
    drt::step_end
    utl::info FLW 942 [format "route part: %d violations after %d iterations in all, this part %.0f minutes" \
        $left $done [expr {([clock seconds] - $start) / 60.0}]]
    if {$left > 0} {
        route_write_part $part $part_of $grt_sum $done $growth $left
        if {$done >= 64} {
            utl::error FLW 943 "the route ended its 64 iterations with $left violations"
        }
        utl::error FLW 936 "route part written with $left violations; make top-route goes on from it"
    }
}

# antennas, as in the flow's own step
# No 2 to 1 top has reached this point. On the bank, the router's own detailed_route after steps to
# 0 violations in the same session left the route whole with none (76 s on 8 threads), and
# repair_antennas found no diode cell in the kit (GRT-0246) and inserted none, even with a 95%
# ratio margin. How long the router's whole schedule takes here on a routed top was not seen; the
# routed tops of the fifth pass had no antenna violation, so it never ran there.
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
file delete $part $part_of $part_report
