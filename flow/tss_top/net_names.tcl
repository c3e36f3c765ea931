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
            error "cannot rename net $name"
        }
        incr renamed
    }
    return $renamed
}
