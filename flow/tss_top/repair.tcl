# timing repair with a bound on hold buffers
# Hold repair stalled some 4,000 buffers in, on scan inputs whose launching flop sits behind a clock
# gate: at FF the gated branches, mostly wire, come up to 60 ps before the free ones, mostly
# buffers, which the tree builder matched at SS. It went on adding a buffer an iteration with total
# hold slack steady. The bound stops it there, and each endpoint still missing hold then gets a chain
# of hold buffers right at its pin, where setup leaves room for them.
#
# The nets between the ports and their port buffers are left alone. Hold repair had put buffers on
# the north ports' nets, which the legalizer set down beside the upper banks, and each such net then
# crossed a bank on the horizontal layers that the bank takes (global route overflow at the banks'
# north corners). On the buffer's far side the same repair lands in the spine, near the flops.
if {[info commands orfs_repair_timing_helper] eq ""} {
    rename repair_timing_helper orfs_repair_timing_helper
    proc repair_timing_helper {args} {
        set port_nets 0
        foreach bterm [[ord::get_db_block] getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set_dont_touch [get_nets [$net getName]]
            incr port_nets
        }
        utl::info FLW 924 "$port_nets port nets kept from repair"
        if {[catch {orfs_repair_timing_helper {*}$args -max_buffer_percent $::env(TSS_HOLD_BUFFER_PERCENT)} message]} {
            if {![string match *RSZ-0060* $message]} {
                error $message
            }
            utl::warn FLW 922 "hold repair stopped at $::env(TSS_HOLD_BUFFER_PERCENT)% of the instances in buffers"
        }
        mend_hold

        # The timing repair can undo the placement's repair of slews: at global route it left one
        # scan-enable buffer driving 97 pins, at 406 ps against the 320 ps limit (649 ps in sign-off).
        # Design repair runs again last, with a margin for the extraction.
        repair_design -slew_margin $::env(TSS_SLEW_MARGIN) -verbose
    }

    # Chains for paths from an input port keep a larger margin: the scan input into the first flop
    # of a chain met hold at global route and missed it by 23 ps at FF once extracted.
    proc mend_hold {} {
        set margin $::env(HOLD_SLACK_MARGIN)
        set port_margin [expr {$margin + $::env(TSS_PORT_HOLD_MARGIN)}]
        set buffer $::env(HOLD_BUF_CELL)
        set chains {}
        foreach path [find_timing_paths -path_delay min -slack_max $port_margin -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set from_port [llength [get_ports -quiet $start]]
            if {$slack >= ($from_port ? $port_margin : 0.0)} continue
            set count [expr {int(ceil((($from_port ? $port_margin : $margin) - $slack) / 10.0))}]
            lappend chains [list $pin $count]
        }
        set mended 0
        set chained 0
        foreach chain $chains {
            lassign $chain pin count
            # an output port is no pin, and its net is kept from repair
            if {![llength [get_pins -quiet $pin]]} continue
            set setup [find_timing_paths -path_delay max -to [get_pins $pin]]
            if {![llength $setup] || [get_property [lindex $setup 0] slack] < 30.0 * $count} continue
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name hold_mend -net_name hold_mend_net
                incr chained
            }
            incr mended
        }
        utl::info FLW 923 "$chained hold buffers in chains at $mended endpoints"
    }
}
