set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# nets of the register tree that the clock port reaches through buffers alone
set trunk {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend trunk $output
                lappend next $output
            }
        }
    }
    set nets $next
}

# mean clock arrival at the flops
set flop_pins {}
foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend flop_pins $pin }
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}
set flop_arrival [mean_arrival $flop_pins]

# one clock buffer at each ram's clock pins
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set rams {}
foreach iterm $::tss_ram_clocks {
    dict lappend rams [[$iterm getInst] getName] $iterm
}
set buffers {}
set ram_pins {}
set index 0
dict for {ram iterms} $rams {
    set buffer [odb::dbInst_create $block $master ram_clock_buffer_$index]
    set net [odb::dbNet_create $block ram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $iterms {
        $iterm connect $net
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        lappend ram_pins [get_pins $ram/[[$iterm getMTerm] getName]]
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr index
}
global_connect

# ram clock ahead of the flops
# The ram buffers are fed from the trunk net that brings the ram clock pins nearest to TSS_RAM_CLOCK_LEAD
# ahead of the flops' mean arrival. The read paths out of the rams are the bank's longest, and the
# rams' 50 ps hold time then needs few hold buffers on their inputs. The ram pins count in the skew
# across both levels, which keeps the lead small.
set target [expr {$flop_arrival - $::env(TSS_RAM_CLOCK_LEAD)}]
set best ""
foreach net $trunk {
    foreach buffer $buffers {
        [$buffer findITerm A] connect $net
    }
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $ram_pins] - $target)}]
    if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
    }
}
foreach buffer $buffers {
    [$buffer findITerm A] connect $best
}
estimate_parasitics -placement
puts [format "cts: flops at %.1f ps on average, rams at %.1f ps from %s" $flop_arrival [mean_arrival $ram_pins] [$best getName]]

# constraints again, with the port budgets taken from the built tree
set ::clock_tree_built 1
read_sdc $::env(TSS_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners, then legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
