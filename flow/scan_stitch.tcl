set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
}

# flops that feed only the D of one other flop, through at most two gates, stay in that order
# A synchronizer's first stage is then always followed by its second, so no chain ends on it and
# no scan path leaves it for another flop.
proc sole_load {net} {
    if {$net eq "NULL"} { return NULL }
    set loads [loads_of $net]
    if {[llength $loads] != 1} { return NULL }
    return [lindex $loads 0]
}

set next {}
set follows {}
foreach inst [concat {*}[dict values $flops]] {
    set load [sole_load [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 2 && $load ne "NULL"} {incr depth} {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} break
        set output [[$load getInst] findITerm Y]
        if {$output eq "NULL"} { set load NULL; break }
        set load [sole_load [$output getNet]]
    }
    if {$load eq "NULL"} continue
    set target [$load getInst]
    if {![string match SDFH* [[$target getMaster] getName]] || $target eq $inst} continue
    if {[[$load getMTerm] getName] ne "D" || [dict exists $follows $target]} continue
    set step $target
    while {[dict exists $next $step] && $step ne $inst} { set step [dict get $next $step] }
    if {$step eq $inst} continue
    dict set next $inst $target
    dict set follows $target $inst
}

# units: a flop no other flop leads to, and the flops that follow it
proc unit_from {start} {
    upvar next next
    set unit [list $start]
    set inst $start
    while {[dict exists $next $inst]} {
        set inst [dict get $next $inst]
        if {$inst in $unit} break
        lappend unit $inst
    }
    return $unit
}

# net that carries a scan input port into the core, past its port buffer
proc scan_input_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    set loads [loads_of $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[is_buffer [$inst getMaster]]} { return [[$inst findITerm Y] getNet] }
    }
    return $net
}

# sink that sets a scan output port, before its port buffer, taken off its tie cell
proc scan_output_sink {bterm} {
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![is_buffer [$inst getMaster]]} break
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    $sink disconnect
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] && ![llength [loads_of $net]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
    return $sink
}

# place of a point along a serpentine of columns over a box {x y width height}, in column order and
# up and down the columns in turn
proc serpentine {x y box columns} {
    lassign $box x_min y_min width height
    set column [expr {min($columns - 1, int(($x - $x_min) * $columns / $width))}]
    set key [expr {$column % 2 ? $height - ($y - $y_min) : $y - $y_min}]
    return [expr {$column * ($height + 1.0) + $key}]
}

# column count that balances the vertical runs against the zigzag inside a column
proc serpentine_columns {count box} {
    lassign $box x_min y_min width height
    return [expr {max(2, 2 * round(sqrt($count * $width / (3.0 * $height)) / 2))}]
}

# clock gate behind a clock pin, through buffers and inverters, or "" for a free clock; each net's
# answer is kept, since a free clock net has thousands of pins to search for its driver
proc clock_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {![dict exists $::tss_clock_gates $name]} {
        set gate ""
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate [$inst getName]
            } elseif {$input ne "NULL"} {
                set gate [clock_gate $input]
            }
        }
        dict set ::tss_clock_gates $name $gate
    }
    return [dict get $::tss_clock_gates $name]
}
set ::tss_clock_gates [dict create]

set group_gates [expr {[info exists ::env(TSS_SCAN_GATE_GROUPS)] && $::env(TSS_SCAN_GATE_GROUPS)}]

# chains, each through a serpentine of the domain's flops
foreach chain $::env(TSS_SCAN_CHAINS) {
    dict lappend chains [lindex $chain 0] [lrange $chain 1 2]
}
set total 0
dict for {clock ports} $chains {
    if {![dict exists $flops $clock]} {
        utl::error FLW 904 "no scan flops on clock $clock"
    }
    set members [dict get $flops $clock]
    set units {}
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        if {![dict exists $follows $inst]} { lappend units [unit_from $inst] }
    }
    set listed 0
    foreach unit $units { incr listed [llength $unit] }
    if {$listed != [llength $members]} {
        utl::error FLW 905 "$clock: [expr {[llength $members] - $listed}] flops sit in a loop of flops"
    }

    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set box [list $x_min $y_min [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}] [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1}]]
    set columns [serpentine_columns [llength $members] $box]

    # flops behind one clock gate go into the chain together
    # A scan path from one clock branch to another met hold at FF only through hold buffers, since
    # the tree matches its branches at SS alone: on the top, 6,952 of its 8,789 hold buffers sat on
    # the 6,427 scan paths between branches, and 686 on the 8,107 within one. Each gate's flops
    # form one block, in a serpentine of their own, at their centre's place in the domain's.
    set ranked {}
    set groups {}
    foreach unit $units {
        set first [lindex $unit 0]
        set gate [expr {$group_gates ? [clock_gate [$first findITerm CLK]] : ""}]
        if {$gate ne ""} {
            dict lappend groups $gate $unit
            continue
        }
        lassign [$first getLocation] x y
        lappend ranked [list [serpentine $x $y $box $columns] $unit]
    }
    dict for {gate gated_units} $groups {
        set gx {}
        set gy {}
        foreach unit $gated_units {
            lassign [[lindex $unit 0] getLocation] x y
            lappend gx $x
            lappend gy $y
        }
        set gx_min [tcl::mathfunc::min {*}$gx]
        set gy_min [tcl::mathfunc::min {*}$gy]
        set gate_box [list $gx_min $gy_min [expr {[tcl::mathfunc::max {*}$gx] - $gx_min + 1}] [expr {[tcl::mathfunc::max {*}$gy] - $gy_min + 1}]]
        set gate_columns [serpentine_columns [llength $gated_units] $gate_box]
        set local {}
        foreach unit $gated_units x $gx y $gy {
            lappend local [list [serpentine $x $y $gate_box $gate_columns] $unit]
        }
        set block_flops [concat {*}[lmap item [lsort -real -index 0 $local] {lindex $item 1}]]
        set centre_x [expr {[tcl::mathop::+ {*}$gx] / double([llength $gx])}]
        set centre_y [expr {[tcl::mathop::+ {*}$gy] / double([llength $gy])}]
        lappend ranked [list [serpentine $centre_x $centre_y $box $columns] $block_flops]
    }

    # split into the domain's chains, whole units each
    set count [llength $ports]
    set size [expr {double([llength $members]) / $count}]
    set index 0
    set chain_flops {}
    foreach item [lsort -real -index 0 $ranked] {
        set unit [lindex $item 1]
        set chain [expr {min($count - 1, int($index / $size))}]
        dict lappend chain_flops $chain {*}$unit
        incr index [llength $unit]
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $ports $chain] in_name out_name
        set net [scan_input_net [$block findBTerm $in_name]]
        foreach inst [dict get $chain_flops $chain] {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]"]
                [$inst findITerm QN] connect $net
            }
        }
        set sink [scan_output_sink [$block findBTerm $out_name]]
        $sink connect $net
        set length [llength [dict get $chain_flops $chain]]
        incr total $length
        puts "scan: chain $in_name to $out_name on $clock, $length flops"
    }
}
puts "scan: $total flops stitched, [dict size $next] held behind the flop that feeds them"
