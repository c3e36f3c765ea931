set level $::env(SCAN_LEVEL)
set design $::env(SCAN_DESIGN)
set out $::env(SCAN_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# design, from a database or a netlist
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_64x28.lef
    read_verilog $design
    link_design $level
}
set block [ord::get_db_block]
write_verilog $out/$level.v

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# chains of a block inside this level: {length inversion} by scan output port
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
    set handle [open $::env(SCAN_BLOCK_CHAINS)]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 5} {
            lassign $line in_name out_name length inversion banks
            dict set block_chains $out_name [list $length $inversion]
        }
    }
    close $handle
}

# port that a clock pin hangs from, through buffers, inverters and clock gates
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

# a chain, walked back from its scan output through flops, blocks, buffers and inverters
# Each SDFH inverts, since the flop has only QN, and so does each inverter on the way.
proc trace {in_name out_name} {
    global block block_chains on_chain
    set in_net [[$block findBTerm $in_name] getNet]
    set net [[$block findBTerm $out_name] getNet]
    set length 0
    set inversion 0
    set blocks {}
    while {1} {
        if {$net eq "NULL"} { return [list broken "unconnected after $length flops"] }
        if {$net eq $in_net} break
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list broken "[$net getName] has no driver"] }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match SDFH* $master]} {
            if {[dict exists $on_chain $inst]} { return [list broken "[$inst getName] reached twice"] }
            dict set on_chain $inst 1
            incr length
            set inversion [expr {!$inversion}]
            set net [[$inst findITerm SI] getNet]
        } elseif {[[$inst getMaster] isBlock] && [$inst findITerm scan_in] ne "NULL"} {
            if {![dict exists $block_chains scan_out]} { return [list broken "no chain known for $master"] }
            lassign [dict get $block_chains scan_out] inner_length inner_inversion
            incr length $inner_length
            set inversion [expr {$inversion ^ $inner_inversion}]
            lappend blocks [$inst getName]
            set net [[$inst findITerm scan_in] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            set inversion [expr {!$inversion}]
            set net [[$inst findITerm A] getNet]
        } else {
            return [list broken "driven by [$inst getName] ($master)"]
        }
    }
    return [list $length $inversion $blocks]
}

# scan ports, paired by index
set pairs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out(\[(\d+)\])?$} [$bterm getName] -> suffix index]} {
        lappend pairs [list [expr {$index eq "" ? 0 : $index}] "scan_in$suffix" [$bterm getName]]
    }
}
set pairs [lsort -integer -index 0 $pairs]
if {![llength $pairs]} {
    puts "scan-shift: $level has no scan output port"
    exit 1
}

set on_chain {}
set broken 0
set handle [open $out/${level}_chains.txt w]
foreach pair $pairs {
    lassign $pair index in_name out_name
    if {[$block findBTerm $in_name] eq "NULL"} {
        puts "scan-shift: $level has $out_name but no $in_name"
        exit 1
    }
    set result [trace $in_name $out_name]
    if {[lindex $result 0] eq "broken"} {
        puts "scan-shift: chain $in_name to $out_name is broken: [lindex $result 1]"
        incr broken
        continue
    }
    lassign $result length inversion blocks
    puts $handle [list $in_name $out_name $length $inversion $blocks]
}
close $handle

# scan flops that no chain reaches
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [master_of $inst]] && ![dict exists $on_chain $inst]} { incr loose }
}
puts "scan-shift: $level, [dict size $on_chain] scan flops on [llength $pairs] chains, $loose on none"
if {$broken || $loose} {
    puts "scan-shift: $broken broken chains, $loose scan flops on no chain"
    exit 1
}

# shift clocks: every port that clocks a scan flop or a block
set clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        set port [clock_port [$inst findITerm CLK]]
    } elseif {[$master isBlock] && [$inst findITerm clk] ne "NULL"} {
        set port [clock_port [$inst findITerm clk]]
    } else {
        continue
    }
    if {$port ne "" && $port ni $clocks} { lappend clocks $port }
}

# bench parameters and the instance with every other input held low
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name ""]
    dict set ports $base [$bterm getIoType]
}
set labels {}
set lengths {}
set inversions {}
set handle [open $out/${level}_chains.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line in_name out_name length inversion blocks
    lappend labels "\"$in_name to $out_name[expr {[llength $blocks] ? " through [string map {\\ {}} [join $blocks {, }]]" : ""}]\""
    lappend lengths $length
    lappend inversions $inversion
}
close $handle

set handle [open $out/scan_parameters.svh w]
puts $handle "localparam int CHAINS = [llength $pairs];"
puts $handle "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $handle "int expected_length \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "bit expected_inversion \[CHAINS\] = '{[join $inversions {, }]};"
puts $handle "string labels \[CHAINS\] = '{[join $labels {, }]};"
close $handle

set connections {}
dict for {name direction} $ports {
    if {$name in $clocks} {
        lappend connections ".$name\(shift_clock\)"
    } elseif {$name eq "scan_en"} {
        lappend connections ".$name\(1'b1\)"
    } elseif {$name in {scan_in scan_out}} {
        lappend connections ".$name\($name\)"
    } elseif {$direction eq "INPUT"} {
        lappend connections ".$name\('0\)"
    }
}
set handle [open $out/scan_dut.svh w]
puts $handle "$level dut ("
puts $handle "  [join $connections ",\n  "]"
puts $handle ");"
close $handle
puts "scan-shift: shift clock on [join $clocks {, }]"
