set scripts [file dirname [info script]]
set side $::env(BUDGET_SIDE)

# the placed top with the bank's Liberty view, or both final netlists flat
if {[info exists ::env(BUDGET_DATABASE)]} {
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    read_db $::env(BUDGET_DATABASE)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set banks [get_cells -filter "ref_name == tss_bank" *]
    if {[llength $banks] != 4} {
        puts "budget: [llength $banks] instances of tss_bank in the top, not 4"
        exit 1
    }
} else {
    source $scripts/flat_load.tcl
}
source $scripts/flat_constraints.tcl
sta::worst_slack_cmd max

proc leaf_pins {net want} {
    set found {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [$pin is_$want]} { lappend found $pin }
    }
    $pins finish
    return $found
}

# pins that stand for a bank port: the Liberty pin itself, or the first cells inside a netlist copy
proc inner_pins {pin} {
    if {[$pin is_leaf]} { return [list $pin] }
    set net [[$pin term] net]
    if {$net eq "NULL"} { return {} }
    return [leaf_pins $net [expr {[get_property $pin direction] eq "input" ? "load" : "driver"}]]
}

proc ps {value} {
    return [format %.1f [expr {$value * 1e12}]]
}

set handle [open $::env(BUDGET_OUT).part w]
if {[info exists ::env(BUDGET_DATABASE)]} {
    set die [[ord::get_db_block] getDieArea]
    puts $handle [join [list die tss_top - [format %.3f [ord::dbu_to_microns [$die dx]]] [format %.3f [ord::dbu_to_microns [$die dy]]]] "\t"]
}
foreach clock [all_clocks] {
    puts $handle [join [list period [get_name $clock] - - [format %.1f [get_property $clock period]]] "\t"]
}

# mean clock arrival of each level's registers, zero on ideal clocks
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    set level top
    foreach bank $banks {
        if {[string first "[get_full_name $bank]/" $name] == 0} { set level [get_full_name $bank] }
    }
    set time 0.0
    if {$::clock_tree_built} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if {$path eq "NULL"} continue
        set time [$path arrival]
    }
    dict lappend arrivals $level $time
}
dict for {level times} $arrivals {
    puts $handle [join [list registers $level - - [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]] "\t"]
}

# each port of each copy: arrival and slack on the way in, required time and slack on the way out
foreach bank $banks {
    foreach port [get_pins -of_objects $bank] {
        set direction [get_property $port direction]
        set name [get_property $port lib_pin_name]
        if {$name eq ""} { set name [lindex [split [get_full_name $port] /] end] }
        set arrival -
        set required -
        set slack -
        set slew -
        set load -
        set driver -
        foreach pin [inner_pins $port] {
            set margin [get_property $pin slack_$side]
            set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
            if {$path eq "NULL" || ![string is double -strict $margin] || abs($margin) > 1e6} continue
            set time [ps [$path arrival]]
            set need [expr {$side eq "max" ? $time + $margin : $time - $margin}]
            if {$arrival eq "-" || ($side eq "max" ? $time > $arrival : $time < $arrival)} { set arrival $time }
            if {$required eq "-" || ($side eq "max" ? $need < $required : $need > $required)} { set required [format %.1f $need] }
            if {$slack eq "-" || $margin < $slack} { set slack [format %.1f $margin] }
            set pin_slew [format %.1f [get_property $pin slew_$side]]
            if {$slew eq "-" || $pin_slew > $slew} { set slew $pin_slew }
            if {$direction eq "output"} {
                set cap [format %.2f [expr {[[$pin net] capacitance [sta::cmd_scene] max] * 1e15}]]
                if {$load eq "-" || $cap > $load} { set load $cap }
            }
        }
        set outer [$port net]
        if {$direction eq "input" && $outer ne "NULL"} {
            set drivers [leaf_pins $outer driver]
            if {[llength $drivers]} {
                set driver [get_property [[lindex $drivers 0] instance] ref_name]
            }
        }
        puts $handle [join [list pin [get_full_name $bank] $name $direction $arrival $required $slack $slew $load $driver] "\t"]
    }
}
close $handle
file rename -force $::env(BUDGET_OUT).part $::env(BUDGET_OUT)
puts "budget: [llength $banks] copies of tss_bank, $side side, written to $::env(BUDGET_OUT)"
