# ECO on the routed top, then fill
# The detailed route's database is timed at both corners on parasitics extracted from its wires.
# Where setup or hold slack is below the stage's margin, repair runs once more on
# those parasitics, the nets whose pins were added, moved or resized lose their wires, and the
# global and detailed routers route them again incrementally. Fill follows in any case, and the
# result is written where the flow's fill step would write it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_2_eco.rpt

# A net and an instance of one name cannot both be declared in a Verilog netlist, and in the
# extracted SPEF a node of such a net reads as a pin of the instance (STA-1652, over 1,000 on the
# routed top). The tree's hold repair names its buffers and their nets from one stem, and the two
# counters meet (2,583 nets of the frozen RTL's global-route database), so a net that shares an
# instance's name takes the suffix _net, in both sessions before anything else. The renaming
# follows the database's order, so both sessions give the same names. It returns the count of
# nets renamed.
proc eco_net_names {} {
    set block [ord::get_db_block]
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] 1
    }
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $instances $name]} continue
        set new ${name}_net
        set index 0
        while {[$block findNet $new] ne "NULL" || [dict exists $instances $new]} {
            set new ${name}_net[incr index]
        }
        if {![$net rename $new]} {
            error "ECO: cannot rename net $name"
        }
        incr renamed
    }
    return $renamed
}

set renamed [eco_net_names]
puts "names: $renamed nets renamed that shared an instance's name"

# Extraction keeps its results in the database, and the detailed router then broke nets
# (checkConnectivity, then a crash), so the parasitics are extracted in a session of their own.
if {$::env(TSS_ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_eco.spef
    exit
}

# worst setup and hold slack over both corners, in ps, and the endpoints that miss each
proc eco_slack {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set setup_count [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set hold_count [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    return [list [sta::time_sta_ui $setup] $setup_count [sta::time_sta_ui $hold] $hold_count]
}

# each signal net with its pins and their cells' places and masters
proc eco_net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

read_spef $::env(RESULTS_DIR)/5_2_eco.spef
lassign [eco_slack] setup setup_count hold hold_count
set lines [list [format "routed: setup %.1f ps (%d endpoints missing), hold %.1f ps (%d endpoints missing), both corners, extracted" \
    $setup $setup_count $hold $hold_count]]
puts [lindex $lines end]

# repair runs where the worst slack of a kind is below that kind's margin
set setup_margin $::env(TSS_ECO_SETUP_MARGIN)
set hold_margin $::env(TSS_ECO_HOLD_MARGIN)
set setup_short [expr {$setup < $setup_margin}]
set hold_short [expr {$hold < $hold_margin}]
if {$setup_short || $hold_short} {
    set before [eco_net_state]
    set instances [llength [$block getInsts]]
    # the platform's layer range and capacities, as in the flow's global route
    # A database read from disk holds no global routes, and repair on the routed top then stopped
    # (RSZ-0074, found route to 1 pins, expected 5), so the global route is built again first.
    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
    global_route -start_incremental
    if {$setup_short} {
        repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    }
    if {$hold_short} {
        if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(TSS_ECO_HOLD_BUFFER_PERCENT)} message]} {
            if {![string match *RSZ-0060* $message]} {
                error $message
            }
            utl::warn FLW 930 "ECO hold repair stopped at $::env(TSS_ECO_HOLD_BUFFER_PERCENT)% of the instances in buffers"
        }
    }
    detailed_placement
    check_placement -verbose
    global_connect

    # every net whose pins changed loses its wires, and is routed again
    set after [eco_net_state]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
    lappend lines [format "ECO: %d instances added, %d nets routed again; the final stage extracts and times the result" \
        [expr {[llength [$block getInsts]] - $instances}] $rerouted]
    puts [lindex $lines end]
}

lappend lines "names: $renamed nets renamed that shared an instance's name"
if {[eco_net_names] != 0} {
    error "ECO: nets still share an instance's name"
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}

# fill, as the flow's fill step
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
