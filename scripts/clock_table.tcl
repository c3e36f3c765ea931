source [file dirname [info script]]/flat_load.tcl

# level of an instance: the bank copy it sits in, or the top
proc level_of {inst} {
    set name [get_full_name $inst]
    foreach bank $::bank_names {
        if {[string first "$bank/" $name] == 0} { return $bank }
    }
    return top
}
set bank_names [lsort -dictionary [lmap bank $banks {get_full_name $bank}]]

proc output_net {inst} {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $pins] != 1} { return "" }
    set net [[lindex $pins 0] net]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# clock networks from the clock ports: buffers and inverters counted within each level, clock gates passed
# A sink that no buffer of its own level drives means that level was not given a tree.
set register_clocks {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_clocks $pin 1
}
set sinks {}
set unbuffered 0
set visited {}
foreach clock {clk ring_clk} {
    set frontier [list [list [get_nets $clock] top 0]]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net driver_level depth
            set pins [$net connected_pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {![$pin is_leaf] || ![$pin is_load]} continue
                set inst [$pin instance]
                set level [level_of $inst]
                set level_depth [expr {$level eq $driver_level ? $depth : 0}]
                set cell [get_lib_cells -of_objects $inst]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    set out [output_net $inst]
                    if {$out ne "" && ![dict exists $visited [get_full_name $inst]]} {
                        dict set visited [get_full_name $inst] 1
                        lappend next [list $out $level [expr {$level_depth + 1}]]
                    }
                } elseif {[string match ICG* [get_name $cell]]} {
                    set out [output_net $inst]
                    if {$out ne "" && ![dict exists $visited [get_full_name $inst]]} {
                        dict set visited [get_full_name $inst] 1
                        lappend next [list $out $level $level_depth]
                    }
                } elseif {[string match fake* [get_name $cell]] || [dict exists $register_clocks $pin]} {
                    lappend sinks [list $pin $level $clock]
                    if {$level_depth == 0} { incr unbuffered }
                }
            }
            $pins finish
        }
        set frontier $next
    }
}
if {![llength [lsearch -all -index 2 $sinks clk]]} {
    puts "clock-table: clk reaches no register"
    exit 1
}
if {$unbuffered} {
    puts "clock-table: no clock tree, $unbuffered of [llength $sinks] clock pins are driven from a clock port without a buffer of their level"
    exit 1
}

# constraints only once the tree is known, since timing untreed clock nets of this size takes many minutes
source [file dirname [info script]]/flat_constraints.tcl
sta::worst_slack_cmd max

# late arrival of the rising edge at each sink, and at the first cell inside each bank's clock port
# CLOCK_TABLE_SIDE min takes the early arrival instead.
set side [expr {[info exists ::env(CLOCK_TABLE_SIDE)] ? $::env(CLOCK_TABLE_SIDE) : "max"}]
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $::side]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e12}]
}

set groups {}
set rows {}
set missing 0
foreach sink $sinks {
    lassign $sink pin level clock
    set ram [string match fake* [get_property [$pin instance] ref_name]]
    set group [expr {$clock eq "clk" ? $level : "$level $clock"}]
    append group [expr {$ram ? " RAM pins" : " flops"}]
    set time [arrival $pin]
    if {$time eq ""} { incr missing; continue }
    dict lappend groups $group $time
    lappend rows [list [expr {$ram ? "ram" : "flop"}] $clock $level [get_full_name $pin] $time]
}
foreach bank $banks {
    set times {}
    foreach port [get_pins -of_objects $bank] {
        if {[get_property $port lib_pin_name] ne "clk"} continue
        set pins [[[$port term] net] pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_leaf] && [$pin is_load]} {
                set time [arrival $pin]
                if {$time ne ""} { lappend times $time }
            }
        }
        $pins finish
    }
    if {![llength $times]} { incr missing; continue }
    dict set groups "[get_full_name $bank] clock port" [tcl::mathfunc::min {*}$times]
    lappend rows [list port clk [get_full_name $bank] [get_full_name $bank]/clk [tcl::mathfunc::min {*}$times]]
}
if {$missing} {
    puts "clock-table: $missing clock pins have no arrival"
    exit 1
}

# table
# Skew is taken across both levels among the sinks of clk. Insertion is bounded at every sink of
# either clock.
set limit_insertion 595.0
set limit_skew 100.0
puts [format "%-28s %7s %10s %10s %10s" group pins "min (ps)" "max (ps)" "spread"]
set all {}
set core {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set times [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-28s %7d %10.1f %10.1f %10.1f" $group [llength $times] $low $high [expr {$high - $low}]]
    if {[string match "* clock port" $group]} continue
    lappend all {*}$times
    if {![string match "*ring_clk*" $group]} { lappend core {*}$times }
}
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]
set insertion_ok [expr {$insertion <= $limit_insertion}]
set skew_ok [expr {$skew <= $limit_skew}]
puts [format "%-28s %7d %10s %10.1f %10s  limit %.0f ps, %s" "max insertion" [llength $all] "" $insertion "" $limit_insertion [expr {$insertion_ok ? "ok" : "MISS"}]]
puts [format "%-28s %7d %10s %10s %10.1f  limit %.0f ps, %s" "clk skew, both levels" [llength $core] "" "" $skew $limit_skew [expr {$skew_ok ? "ok" : "MISS"}]]

# every sink's arrival for the hand-off's clock table, which reports a miss instead of failing on it
if {[info exists ::env(CLOCK_TABLE_ROWS)]} {
    lappend rows [list insertion all both "" $insertion $limit_insertion [expr {$insertion_ok ? "ok" : "MISS"}]]
    lappend rows [list skew clk both "" $skew $limit_skew [expr {$skew_ok ? "ok" : "MISS"}]]
    set handle [open $::env(CLOCK_TABLE_ROWS).part w]
    foreach row $rows {
        puts $handle [join [lmap field $row {expr {[string is double -strict $field] ? [format %.1f $field] : $field}}] "\t"]
    }
    close $handle
    file rename -force $::env(CLOCK_TABLE_ROWS).part $::env(CLOCK_TABLE_ROWS)
    exit 0
}
exit [expr {$insertion_ok && $skew_ok ? 0 : 1}]
