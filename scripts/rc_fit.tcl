set session $::env(RC_FIT_SESSION)
set database $::env(RC_FIT_DATABASE)
set work $::env(RC_FIT_WORK)
set out $work/$session
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

proc stop {message} {
    puts "rc-fit: $::session: $message"
    exit 1
}

# the pin of a name, a port's own pin for a port
proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        stop "no pin or port $name in $::database"
    }
    return [sta::get_port_pin $port]
}

proc read_list {file} {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[llength $lines] == 0} {
        stop "$file is empty"
    }
    return $lines
}

# net of a driver pin, through its terminal for a port
proc driver_net {pin} {
    if {[$pin is_top_level_port]} {
        return [[$pin term] net]
    }
    return [get_nets -of_objects $pin]
}

# worst path from each startpoint to its endpoints, as driver and load pins of each net
proc path_nets {starts} {
    set loads [dict create]
    dict for {start ends} $starts {
        set from [pin_or_port $start]
        if {[llength [get_pins -quiet $start]]} {
            set from [get_cells -of_objects $from]
        }
        set to {}
        foreach end [lsort -unique $ends] {
            lappend to [pin_or_port $end]
        }
        foreach path [find_timing_paths -path_delay max -from $from -to $to -group_path_count 100000 -endpoint_path_count 1] {
            set driver ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set name [get_full_name $pin]
                if {[llength [get_ports -quiet $name]]} {
                    set driving [expr {[get_property $pin direction] eq "input"}]
                } else {
                    set driving [expr {[get_property $pin direction] eq "output"}]
                }
                if {$driving} {
                    set driver $name
                } elseif {$driver ne ""} {
                    dict lappend loads $driver $name
                }
            }
        }
    }
    return $loads
}

# worst slack of each endpoint and the clock arrivals at both ends of its path, in ps
# The paths are read out before any other query, since a query that times the design again can
# free them (a crash when the launch clock's arrival was read within the loop).
proc endpoint_slacks {names file} {
    set pins {}
    foreach name $names {
        lappend pins [pin_or_port $name]
    }
    set rows {}
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 100000 -endpoint_path_count 1] {
        lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [expr {[$path target_clk_delay] * 1e12}]]
    }
    set handle [open $file w]
    foreach row $rows {
        lassign $row end slack start capture
        set launch ""
        set pin [get_pins -quiet $start]
        if {$pin ne ""} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $::clock_pins $cell]} {
                set launch [get_property [dict get $::clock_pins $cell] arrival_max_rise]
            }
        }
        puts $handle [join [list $end $slack $start $launch $capture] \t]
    }
    close $handle
}

# wire capacitance in fF and Elmore delay to every load in ps, for each driver's net
proc net_records {drivers file} {
    set scene [sta::cmd_scene]
    set timed 0
    set handle [open $file w]
    foreach driver $drivers {
        set pin [pin_or_port $driver]
        set net [driver_net $pin]
        set delays {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set delay [sta::find_elmore $pin $load rise max]
            if {$delay ne ""} {
                lappend delays "[get_full_name $load]=[expr {$delay * 1e12}]"
                if {$delay > 0} {
                    incr timed
                }
            }
        }
        puts $handle [join [list $driver [get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e15}] [join $delays ";"]] \t]
    }
    close $handle
    if {$timed == 0} {
        stop "no load on the [llength $drivers] nets has an Elmore delay"
    }
}

# setup figures of the whole design: worst slack, endpoints that miss and their sum, in ps
proc design_slack {file} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        stop "no setup path in $::database"
    }
    set total 0.0
    set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    set handle [open $file w]
    puts $handle "worst\t$worst\nfailing\t[llength $failing]\ntotal\t$total"
    close $handle
    puts [format "rc-fit: %s: worst setup slack %.1f ps, %d endpoints missing, %.1f ps in all" $::session $worst [llength $failing] $total]
}

# design at SS, the bank from its SS view
source $platform/liberty_suppressions.tcl
foreach lib $::env(RC_FIT_LIBS) {
    read_liberty $lib
}
if {![file readable $database]} {
    stop "cannot read $database"
}
read_db $database
set block [ord::get_db_block]

# same cells and masters in both databases
if {$session eq "platform"} {
    set names [dict create]
    foreach line [read_list $work/paths/instances.txt] {
        dict set names {*}[split $line \t]
    }
    set differ {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $names $name] || [dict get $names $name] ne [[$inst getMaster] getName]} {
            lappend differ $name
        }
    }
    if {[llength $differ] > 0 || [llength [$block getInsts]] != [dict size $names]} {
        stop "the netlists differ: [llength [$block getInsts]] cells here and [dict size $names] in the routed database, [llength $differ] of them missing there or of another master (first [lindex $differ 0])"
    }
}
read_sdc $::env(RC_FIT_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

if {$session in {paths extraction}} {
    # The ECO stage renames the nets that share an instance's name before it extracts, so the same
    # renaming, in the database's order, comes ahead of its SPEF.
    source [file join [file dirname [file normalize [info script]]] .. flow tss_top net_names.tcl]
    set renamed [eco_net_names]
    puts "rc-fit: $session: $renamed nets renamed that shared an instance's name"
    if {[catch {read_spef $::env(RC_FIT_SPEF)} message]} {
        stop "cannot read the extraction $::env(RC_FIT_SPEF): $message"
    }
} else {
    if {$session ne "platform"} {
        source $work/$session.tcl
    }
    estimate_parasitics -global_routing
}

# Timing comes first in every session, since the Elmore delays of a net are read from the reduced
# parasitics that delay calculation leaves, and read zero before it.
design_slack $out/summary.tsv

if {$session eq "paths"} {
    # endpoints: the worst 200 and those that the queue_valid registers reach under 50 ps
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
        lappend worst [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set worst [lrange [lsort -real -index 2 $worst] 0 199]
    set clocks [get_pins *u_req_in.queue_valid*/CLK]
    if {[llength $clocks] == 0} {
        stop "no queue_valid register in $database"
    }
    set cone {}
    foreach path [find_timing_paths -path_delay max -from $clocks -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
        lappend cone [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set starts [dict create]
    set handle [open $out/pairs.tsv w]
    foreach kind {worst cone} {
        foreach pair [set $kind] {
            lassign $pair start end
            dict lappend starts $start $end
            puts $handle "$kind\t$start\t$end"
        }
    }
    close $handle

    # design-wide endpoints under 50 ps
    set handle [open $out/design.txt w]
    foreach path [find_timing_paths -path_delay max -slack_max 50 -group_path_count 1000000 -endpoint_path_count 1] {
        puts $handle [get_full_name [get_property $path endpoint]]
    }
    close $handle

    # path nets, each of which must carry wire from the extraction
    set loads [path_nets $starts]
    set missing 0
    foreach driver [dict keys $loads] {
        if {[[driver_net [pin_or_port $driver]] wire_capacitance [sta::cmd_scene] max] <= 0} {
            incr missing
        }
    }
    if {$missing > 0} {
        stop "$missing of [dict size $loads] path nets have no parasitics in $::env(RC_FIT_SPEF)"
    }
    set handle [open $out/drivers.txt w]
    puts $handle [join [dict keys $loads] \n]
    close $handle

    set handle [open $out/instances.txt w]
    foreach inst [$block getInsts] {
        puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
    }
    close $handle
    puts "rc-fit: $session: [llength $worst] worst endpoints and [llength $cone] in the queue_valid cone, [dict size $loads] path nets"
}

# endpoint slacks
set pairs [read_list $work/paths/pairs.tsv]
if {$session ne "extraction"} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set ends {}
    foreach line $pairs {
        lappend ends [lindex [split $line \t] 2]
    }
    endpoint_slacks [lsort -unique $ends] $out/endpoints.tsv
    endpoint_slacks [read_list $work/paths/design.txt] $out/design.tsv
}
if {$session eq "paths"} {
    exit
}

if {$session eq "platform"} {
    # path nets of either session, and their global routes by layer
    set starts [dict create]
    foreach line $pairs {
        lassign [split $line \t] kind start end
        dict lappend starts $start $end
    }
    set drivers [lsort -unique [concat [read_list $work/paths/drivers.txt] [dict keys [path_nets $starts]]]]
    set handle [open $out/drivers.txt w]
    puts $handle [join $drivers \n]
    close $handle
    set nets {}
    foreach driver $drivers {
        lappend nets [get_full_name [driver_net [pin_or_port $driver]]]
    }
    report_wire_length -net $nets -global_route -verbose -file $out/wires.txt
} else {
    set drivers [read_list $work/platform/drivers.txt]
}
net_records $drivers $out/nets.tsv
puts "rc-fit: $session: [llength $drivers] nets recorded"
exit
