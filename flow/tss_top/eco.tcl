# ECO on the routed top, then fill
# The detailed route's database is timed at both corners on parasitics extracted from its wires.
# Where setup or hold slack is below the stage's margin, cells on the failing paths change their
# threshold flavour, which moves no cell and changes no wire; the extraction is read again after
# each round. Fill follows in any case, and the result is written where the flow's fill step
# would write it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_2_eco.rpt

source $::env(TSS_FLOW)/tss_top/net_names.tcl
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

# worst setup and hold slack over both corners, in ps, with the count of endpoints that miss each
# and the sum of their slacks
# The worst slack is read from the worst path of each group: after cells were swapped,
# sta::worst_slack_cmd read -285 ps on a copy of the bank whose worst path had +56.7 ps.
proc eco_slack {} {
    set result {}
    foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            error "ECO: no $side path was found"
        }
        set total 0.0
        set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        lappend result $worst [llength $failing] $total
    }
    return $result
}

read_spef $::env(RESULTS_DIR)/5_2_eco.spef
lassign [eco_slack] setup setup_count setup_total hold hold_count hold_total
set lines [list [format "routed: setup %.1f ps (%d endpoints missing, %.1f ps in all), hold %.1f ps (%d endpoints missing, %.1f ps in all), both corners, extracted" \
    $setup $setup_count $setup_total $hold $hold_count $hold_total]]
puts [lindex $lines end]

# Repair swaps only the threshold flavour of cells (SLVT, LVT and RVT). The kit's flavours of a cell
# have the same outline and pins, their LEFs differing only in the implant layers, so no cell
# moves and no wire changes. Buffers and resizing would need new wires, and this router's
# detailed route then works over the whole die again: on a copy of the routed bank, 127 hold
# buffers took 26 minutes and left 939 violations after the first iteration. On the top that would
# be another full route, which took five hours.

# each instance with its master, place and orientation
proc eco_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# the same cell in another threshold flavour (SL, L or R), or "" if the kit has none
proc eco_flavour {master flavour} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem]} {
        return ""
    }
    set other [[ord::get_db] findMaster $stem$flavour]
    if {$other eq "NULL" || [$other getName] eq $name} {
        return ""
    }
    return $other
}

# Cells on the data paths of endpoints whose slack of one kind is below its margin, and whose slack
# of the other kind through their output keeps a floor, go one step along the threshold flavours:
# RVT to LVT and LVT to SLVT for setup, SLVT to LVT and LVT to RVT for hold. The top's synthesis
# maps to all three (ASAP7_USE_VT). Clock gates, latches and macros are left alone, and so are
# registers for setup. A scan flop takes part as a path's launching register, for hold only: its
# slower clock-to-output then serves each path that it starts. The paths' pins are all read before
# any timing query, since a query for a pin's slack frees the paths that were found. The resizer's
# repair_timing is not used: with only threshold swaps allowed, it still left 19 of the bank's nets
# without wires. It returns each swapped instance with its former master.
proc eco_swaps {kind margin floor} {
    if {$kind eq "setup"} {
        lassign {max min {R L L SL} {^(DFF|DHL|DLL|ICG|SDF)}} side other steps skip
    } else {
        lassign {min max {SL L L R} {^(DFF|DHL|DLL|ICG)}} side other steps skip
    }
    set pins {}
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
    }
    return [eco_swap_drivers $pins $steps $other $floor $skip]
}

# The cells of the given output pins whose master's flavour is a key of steps, and whose slack of
# kind other through the pin keeps the floor, go to the flavour that steps gives for it. Every cell is chosen before any is swapped,
# since a swapped cell's nets lose their parasitics until the extraction is read again (on a copy
# of the bank, hold read 1.5 ps after swaps that had changed no worst path, and 5.4 ps again with
# the parasitics estimated anew). It returns each swapped instance with its former master.
proc eco_swap_drivers {names steps other floor skip} {
    set block [ord::get_db_block]
    set chosen {}
    foreach name [lsort -unique $names] {
        # ports are no cells' pins
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        set db_inst [$block findInst [get_full_name $inst]]
        if {$db_inst eq "NULL"} continue
        set master [$db_inst getMaster]
        if {[regexp $skip [$master getName]]} continue
        if {![regexp {_(SL|L|R)$} [$master getName] -> from] || ![dict exists $steps $from]} continue
        set flavour [eco_flavour $master [dict get $steps $from]]
        if {$flavour eq ""} continue
        if {[get_property $pin slack_$other] < $floor} continue
        lappend chosen [list $inst $master $flavour]
    }
    set swapped {}
    foreach cell $chosen {
        lassign $cell inst master flavour
        replace_cell $inst [lindex [get_lib_cells */[$flavour getName]] 0]
        lappend swapped [list $inst $master]
    }
    return $swapped
}

# each swapped instance back to its former master
proc eco_restore {swapped} {
    foreach cell $swapped {
        lassign $cell inst master
        replace_cell $inst [lindex [get_lib_cells */[$master getName]] 0]
    }
}

# pins over their slew limit at either corner, from the timer's own report
proc eco_slew_pins {} {
    tee -variable report -quiet {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# The RVT and LVT drivers of nets over their slew limit go one step faster (RVT to LVT, LVT to
# SLVT), whose output edges are faster, where hold through their output keeps the floor. It returns each swapped instance with its former
# master.
proc eco_slew_swaps {floor} {
    set drivers {}
    foreach name [eco_slew_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {[llength $pin] != 1} continue
        lappend drivers [get_full_name $pin]
    }
    return [eco_swap_drivers $drivers {R L L SL} min $floor {^(DFF|DHL|DLL|ICG|SDF)}]
}

set setup_margin $::env(TSS_ECO_SETUP_MARGIN)
set hold_margin $::env(TSS_ECO_HOLD_MARGIN)
set slews [llength [eco_slew_pins]]
lappend lines "routed: $slews pins over their slew limit"
puts [lindex $lines end]
if {$setup < $setup_margin || $hold < $hold_margin || $slews > 0} {
    set before [eco_cells]
    # A cell swap calls the global router back, which fails (a crash) unless its incremental mode
    # is on. The incremental route is never ended, since ending it takes the wires off every net
    # that the swaps touched; the routed database holds no global routes, and none are built.
    global_route -start_incremental
    for {set round 1} {$round <= $::env(TSS_ECO_ROUNDS)} {incr round} {
        # A round of swaps of one kind stands only if its missing slack shrinks without its worst
        # slack falling, and the other kind's worst stays above its margin or loses nothing.
        set moved {}
        foreach kind {setup hold} {
            if {$kind eq "setup"} {
                if {$setup >= $setup_margin} continue
                set swapped [eco_swaps setup $setup_margin $::env(TSS_ECO_SETUP_HOLD_FLOOR)]
            } else {
                if {$hold >= $hold_margin} continue
                set swapped [eco_swaps hold $hold_margin $::env(TSS_ECO_HOLD_SETUP_FLOOR)]
            }
            if {$swapped eq {}} continue
            read_spef $::env(RESULTS_DIR)/5_2_eco.spef
            lassign [eco_slack] new_setup new_setup_count new_setup_total new_hold new_hold_count new_hold_total
            if {$kind eq "setup"} {
                set stands [expr {$new_setup >= $setup && $new_setup_total > $setup_total && ($new_hold >= $hold_margin || $new_hold >= $hold)}]
            } else {
                set stands [expr {$new_hold >= $hold && $new_hold_total > $hold_total && ($new_setup >= $setup_margin || $new_setup >= $setup)}]
            }
            if {$stands} {
                lappend moved "[llength $swapped] for $kind"
                lassign [list $new_setup $new_setup_count $new_setup_total $new_hold $new_hold_count $new_hold_total] \
                    setup setup_count setup_total hold hold_count hold_total
            } else {
                lappend lines [format "round %d: %d swaps for %s undone (setup %.1f ps, hold %.1f ps with them)" \
                    $round [llength $swapped] $kind $new_setup $new_hold]
                puts [lindex $lines end]
                eco_restore $swapped
                read_spef $::env(RESULTS_DIR)/5_2_eco.spef
                lassign [eco_slack] setup setup_count setup_total hold hold_count hold_total
            }
        }
        lappend lines [format "round %d: setup %.1f ps (%d endpoints missing, %.1f ps in all), hold %.1f ps (%d endpoints missing, %.1f ps in all), swaps: %s" \
            $round $setup $setup_count $setup_total $hold $hold_count $hold_total [expr {$moved eq {} ? "none" : [join $moved ", "]}]]
        puts [lindex $lines end]
        if {$setup >= $setup_margin && $hold >= $hold_margin} break
        if {$moved eq {}} break
    }

    # slews, once timing is settled
    # The swaps stand only if fewer pins miss their limit and neither slack falls below its margin
    # or its worst so far.
    if {$slews > 0} {
        set swapped [eco_slew_swaps $::env(TSS_ECO_SETUP_HOLD_FLOOR)]
        if {$swapped ne {}} {
            read_spef $::env(RESULTS_DIR)/5_2_eco.spef
            set new_slews [llength [eco_slew_pins]]
            lassign [eco_slack] new_setup new_setup_count new_setup_total new_hold new_hold_count new_hold_total
            set stands [expr {$new_slews < $slews && ($new_setup >= $setup_margin || $new_setup >= $setup) && ($new_hold >= $hold_margin || $new_hold >= $hold)}]
            if {$stands} {
                lassign [list $new_slews $new_setup $new_setup_count $new_setup_total $new_hold $new_hold_count $new_hold_total] \
                    slews setup setup_count setup_total hold hold_count hold_total
                lappend lines [format "slews: %d drivers swapped one flavour faster, %d pins over their limit, setup %.1f ps, hold %.1f ps" \
                    [llength $swapped] $slews $setup $hold]
            } else {
                lappend lines [format "slews: %d swaps undone (%d pins over their limit, setup %.1f ps, hold %.1f ps with them)" \
                    [llength $swapped] $new_slews $new_setup $new_hold]
                eco_restore $swapped
                read_spef $::env(RESULTS_DIR)/5_2_eco.spef
            }
            puts [lindex $lines end]
        }
    }

    # no cell may be added, removed or moved, and a changed master must keep the outline
    set after [eco_cells]
    if {[dict size $after] != [dict size $before]} {
        error "ECO: the instance count changed from [dict size $before] to [dict size $after]"
    }
    set to_slvt 0
    set to_lvt 0
    set to_rvt 0
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            error "ECO: instance $name is new"
        }
        lassign [dict get $before $name] old location orient
        lassign $cell new new_location new_orient
        if {$location ne $new_location || $orient ne $new_orient} {
            error "ECO: instance $name moved"
        }
        if {$old eq $new} continue
        if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
            error "ECO: instance $name changed its outline ([$old getName] to [$new getName])"
        }
        if {[string match *_SL [$new getName]]} {
            incr to_slvt
        } elseif {[string match *_L [$new getName]]} {
            incr to_lvt
        } else {
            incr to_rvt
        }
    }
    lappend lines [format "ECO: %d cells swapped to SLVT, %d to LVT and %d to RVT, none added or moved, no wire changed; the final stage extracts and times the result" \
        $to_slvt $to_lvt $to_rvt]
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
