set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# late arrival of the rising clock at SS, in ps
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        utl::error FLW 920 "no clock arrives at [get_full_name $pin]"
    }
    return [expr {[$path arrival] * 1e12}]
}

proc mean_arrival {pins} {
    sta::worst_slack_cmd max
    set times [lmap pin $pins {arrival $pin}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# a buffer of the tree's cell ahead of some pins of one net, renamed since insert_buffer numbers its names
# The output net takes the suffix _net: a net and an instance of one name cannot both be declared in
# a Verilog netlist.
proc clock_buffer {pins location name} {
    set before [lmap cell [get_cells -quiet $name*] {get_full_name $cell}]
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    set added [lmap cell [get_cells $name*] {expr {[get_full_name $cell] in $before ? [continue] : [get_full_name $cell]}}]
    if {[llength $added] != 1} {
        utl::error FLW 926 "clock buffer $name: [llength $added] new cells"
    }
    set inst [[ord::get_db_block] findInst [lindex $added 0]]
    $inst rename $name
    set output [[$inst findITerm Y] getNet]
    $output rename ${name}_net
    $output setSigType CLOCK
    return $inst
}

proc centre_of {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# a late clock cell's input moved up the tree to the first level that makes it early; returns how late
# it then is, or nothing when no level does
proc move_above {inst input late} {
    set parent [driver_of [[$inst findITerm $input] getNet]]
    if {$parent eq "NULL"} { return "" }
    set start [arrival [get_pins [$parent getName]/Y]]
    while {[string match clkbuf_* [$parent getName]]} {
        set net [[$parent findITerm A] getNet]
        set parent [driver_of $net]
        if {$parent eq "NULL"} break
        set remaining [expr {$late - ($start - [arrival [get_pins [$parent getName]/Y]])}]
        if {$remaining <= 0} {
            set pin [get_pins [$inst getName]/$input]
            disconnect_pin [get_nets -of_objects $pin] $pin
            connect_pin [$net getName] $pin
            return $remaining
        }
    }
    return ""
}

# long leaves
# A scoreboard entry's 106 flops sit by the logic that reads them, over more than 100 um, and a leaf
# buffer of such a gated branch drove 18 of them with 78 ps of clock slew at SS (72 ps at TT in
# sign-off, whose limit is 60). A leaf whose worst sink slew here is above TSS_CLOCK_LEAF_SLEW gets
# a second buffer on the same input, which takes the half of the sinks on the far side from the
# first, so the level count and the arrival stay as they were.
proc split_leaf {inst} {
    set block [ord::get_db_block]
    set output [[$inst findITerm Y] getNet]
    set sinks [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
    set points [lmap iterm $sinks {concat $iterm [centre_of $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set half [expr {[llength $points] / 2}]
    lassign [centre_of [$inst findITerm A]] x y
    set own [expr {$axis == 1 ? $x : $y}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
    set far [expr {abs($own - [lindex $low 0 $axis]) > abs($own - [lindex $high end $axis]) ? $low : $high}]
    set name clkbuf_split_[incr ::tss_leaf_splits]
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $net
    foreach point $far {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / [llength $far]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 2}]] / [llength $far]}]
    $clone setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
    $clone setPlacementStatus PLACED
}

set ::tss_leaf_splits 0
for {set round 0} {$round < 3} {incr round} {
    set long {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set worst 0.0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst > $::env(TSS_CLOCK_LEAF_SLEW)} { lappend long $inst }
    }
    if {$long eq {}} break
    foreach inst $long {
        split_leaf $inst
    }
    estimate_parasitics -placement
}
puts "clock: $::tss_leaf_splits long leaves split"

# bank latency, midway between the earliest and the latest bank flop in the slow view
proc bank_latency {lib} {
    set handle [open $lib]
    set lines [split [read $handle] "\n"]
    close $handle
    set inside 0
    set kind ""
    set times {}
    foreach line $lines {
        if {[regexp {^\s*pin\("?(\w+)"?\)} $line -> name]} { set inside [expr {$name eq "clk"}] }
        if {!$inside} continue
        regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind
        if {$kind ne "" && [regexp {values\("\s*([-0-9.eE+]+)} $line -> value]} {
            dict set times $kind $value
            set kind ""
        }
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
        utl::error FLW 921 "$lib gives no clock tree path at its clk pin"
    }
    return [expr {([dict get $times min] + [dict get $times max]) / 2}]
}
set bank_lib [lsearch -inline $::env(WC_BLOCK_LIBS) *tss_bank*]
set bank_latency [bank_latency $bank_lib]

# top tree: its roots on the spine net, and its flops
set spine [$block findNet clk_spine]
set roots {}
foreach iterm [$spine getITerms] {
    if {[$iterm isInputSignal]} { lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
}
set flops {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend flops $pin }
}
set flops_at [mean_arrival $flops]
puts [format "clock: %d top flops at %.1f ps, bank latency %.1f ps from %s" [llength $flops] $flops_at $bank_latency $bank_lib]

# gated branches
# The tree builder gives every clock gate the same arrival, but their branches below differ by up to
# 70 ps. A gate whose flops arrive more than 10 ps before the flops' mean gets buffers of the tree's
# cell right after it, 16 ps each.
proc gate_of {pin} {
    set cell [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    while {$cell ne "NULL"} {
        if {[string match ICG* [[$cell getMaster] getName]]} { return $cell }
        set input [$cell findITerm A]
        if {$input eq "NULL"} break
        set cell [driver_of [$input getNet]]
    }
    return NULL
}
sta::worst_slack_cmd max
set gates {}
foreach pin $flops {
    set gate [gate_of $pin]
    if {$gate ne "NULL"} { dict lappend gates $gate [arrival $pin] }
}
set delayed 0
set early_gates 0
dict for {inst times} $gates {
    set early [expr {$flops_at - [tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {round($early / 16.0)}]
    if {$early < 10.0 || $count < 1} continue
    set loads [lmap iterm [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]] {
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set location [list [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
    for {set index 0} {$index < $count} {incr index} {
        clock_buffer $loads $location clk_gate_delay_$delayed
        incr delayed
    }
    incr early_gates
}
set flops_at [mean_arrival $flops]
puts [format "clock: %d buffers after %d early clock gates, top flops at %.1f ps" $delayed $early_gates $flops_at]

# banks: an H of their own from the trunk's end, so that its wire leaves the top tree's edge alone
# A buffer beside each clock port, on the spine side of the bank, one midway between the two ports of
# each bank column, and the root midway between the columns. Each net then has one driver at the
# middle of two equal straight runs. With one buffer at the spine centre driving all four ports, the
# routed branches differed by 66 ps.
# The ports join the trunk first, since insert_buffer needs parasitics estimated with them.
set banks {}
foreach pin $::tss_macro_clocks {
    if {[[[$block findInst [lindex $pin 0]] getMaster] getName] eq "tss_bank"} { lappend banks $pin }
}
set bank_ports [lmap pin $banks {get_pins [join $pin /]}]
foreach port $bank_ports {
    connect_pin clk_trunk $port
}
estimate_parasitics -placement
set columns {}
foreach pin $banks port $bank_ports {
    lassign $pin name terminal
    lassign [centre_of [[$block findInst $name] findITerm $terminal]] x y
    set y [expr {$y < [lindex $::tss_spine 1] ? $y + 2.5 : $y - 2.5}]
    clock_buffer $port [list $x $y] clk_${name}
    dict lappend columns [expr {round($x)}] [list clk_${name} $x $y]
}
if {[dict size $columns] != 2} {
    utl::error FLW 925 "bank clock ports in [dict size $columns] columns, two expected"
}
estimate_parasitics -placement
set sides {}
foreach side {west east} column [lsort -integer [dict keys $columns]] {
    set leaves [dict get $columns $column]
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / [llength $leaves]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 2}]] / [llength $leaves]}]
    clock_buffer [lmap leaf $leaves {get_pins [lindex $leaf 0]/A}] [list $x $y] clk_banks_$side
    lappend sides [list clk_banks_$side $x $y]
}
estimate_parasitics -placement
set x [expr {([lindex $sides 0 1] + [lindex $sides 1 1]) / 2}]
set y [expr {([lindex $sides 0 2] + [lindex $sides 1 2]) / 2}]
set bank_root [clock_buffer [lmap side $sides {get_pins [lindex $side 0]/A}] [list $x $y] clk_banks]
puts [format "clock: bank H rooted at %.2f %.2f, columns at %.2f and %.2f" $x $y [lindex $sides 0 1] [lindex $sides 1 1]]
estimate_parasitics -placement
set banks_at [expr {[mean_arrival $bank_ports] + $bank_latency}]
set flops_at [mean_arrival $flops]
puts [format "clock: bank ports at %s ps, bank flops near %.1f ps, top flops at %.1f ps" \
    [join [lmap port $bank_ports {format %.1f [arrival $port]}] ", "] $banks_at $flops_at]

# balance
# The earlier side gets buffers of the tree's cell at its root: one first, to learn its delay, then as
# many more as the remaining gap needs.
proc add_delay {late count} {
    for {set index 0} {$index < $count} {incr index} {
        incr ::tss_delays
        if {$late eq "banks"} {
            clock_buffer $::tss_roots $::tss_spine clk_top_delay_$::tss_delays
        } else {
            clock_buffer [get_pins clk_banks/A] $::tss_spine clk_banks_delay_$::tss_delays
        }
    }
}
set ::tss_roots $roots
set ::tss_delays 0
set gap [expr {$banks_at - $flops_at}]
if {abs($gap) > 7.5} {
    set late [expr {$gap > 0 ? "banks" : "flops"}]
    add_delay $late 1
    set flops_at [mean_arrival $flops]
    set banks_at [expr {[mean_arrival $bank_ports] + $bank_latency}]
    set step [expr {abs($gap) - abs($banks_at - $flops_at)}]
    set count [expr {$step > 1.0 ? round(abs($banks_at - $flops_at) / $step) : 0}]
    if {$count > 0} {
        add_delay $late $count
        set flops_at [mean_arrival $flops]
        set banks_at [expr {[mean_arrival $bank_ports] + $bank_latency}]
    }
}
puts [format "clock: %d delay buffers, top flops at %.1f ps, bank flops near %.1f ps" $::tss_delays $flops_at $banks_at]

# rams: a buffer beside each ram's clock pins, as one more leaf on the branch net nearest them
# A ram clock pin loads 25 fF, as much as a dozen flops, so it gets a buffer of its own level.
set branches {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_spine_regs [$inst getName]]} {
        lappend branches [list [[$inst findITerm A] getNet] {*}[centre_of [$inst findITerm A]]]
    }
}
set rams {}
foreach pin $::tss_macro_clocks {
    lassign $pin name terminal
    if {$pin ni $banks} { dict lappend rams $name $terminal }
}
dict for {name terminals} $rams {
    set inst [$block findInst $name]
    lassign [centre_of [$inst findITerm [lindex $terminals 0]]] x y
    set box [$inst getBBox]
    set x [expr {abs($x - [microns [$box xMin]]) < abs($x - [microns [$box xMax]]) ? $x - 2.0 : $x + 2.0}]
    set nearest ""
    set distance 1e9
    foreach branch $branches {
        lassign $branch net branch_x branch_y
        set d [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$d < $distance} { lassign [list $net $d] nearest distance }
    }
    foreach terminal $terminals {
        connect_pin [$nearest getName] [get_pins $name/$terminal]
    }
    dict set rams $name [list $terminals $x $y]
}
estimate_parasitics -placement
set ram_pins {}
set index 0
dict for {name place} $rams {
    lassign $place terminals x y
    set pins [lmap terminal $terminals {get_pins $name/$terminal}]
    clock_buffer $pins [list $x $y] clk_ram_$index
    lappend ram_pins {*}$pins
    incr index
}

# A ram that arrives more than 20 ps after the flops takes its clock from the first level up the tree
# that makes it early, and buffers of the tree's cell after that, 16 ps each.
estimate_parasitics -placement
sta::worst_slack_cmd max
set early {}
for {set index 0} {$index < [dict size $rams]} {incr index} {
    set pin [lindex [get_pins -of_objects [get_nets clk_ram_${index}_net] -filter "direction == input"] 0]
    set late [expr {[arrival $pin] - $flops_at}]
    if {$late > 20.0} {
        set remaining [move_above [$block findInst clk_ram_$index] A $late]
        if {$remaining ne ""} { dict set early $index $remaining }
    }
}
estimate_parasitics -placement
dict for {index remaining} $early {
    set inst [$block findInst clk_ram_$index]
    set location [list [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
    for {set count 0} {$count < round(-$remaining / 16.0)} {incr count} {
        clock_buffer [get_pins clk_ram_$index/A] $location clk_ram_${index}_delay_$count
    }
}
sta::worst_slack_cmd max
foreach pin $ram_pins {
    puts [format "clock: %s at %.1f ps" [get_full_name $pin] [arrival $pin]]
}

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TSS_SDC)
estimate_parasitics -placement

# repair and legalization
source $::env(TSS_FLOW)/tss_top/repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
