# the units behind the cells of one window of a top database, and the nets that span it
# A reading for the run records; no flow step calls it. Cells are taken by their centre, macros and
# fill left out. From each cell of the window the netlist is walked through combinational cells, up
# to WINDOW_DEPTH cells each way, to the first flops, macros and ports; a flop counts for the unit
# that its name begins with (the synthesis tool keeps register names), a macro for its instance
# name and a port for "port". Each unit is counted once per window cell that reaches it. A net
# spans the window when the box of its pins covers the window's centre, and passes it when none of
# its pins lies in the window.
#   openroad -exit -no_init -threads 1 scripts/window_units.tcl   with   WINDOW_DB=<database>
#   WINDOW_BOX="x1 y1 x2 y2" (um)   WINDOW_DEPTH=<cells, 6 by default>
read_db $::env(WINDOW_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set box $::env(WINDOW_BOX)
if {[llength $box] != 4} {
    error "window_units: WINDOW_BOX needs four figures"
}
lassign $box wx1 wy1 wx2 wy2
set depth [expr {[info exists ::env(WINDOW_DEPTH)] ? $::env(WINDOW_DEPTH) : 6}]

proc centre_in {inst x1 y1 x2 y2 dbu} {
    set b [$inst getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}]
    set y [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}]
    return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# the unit of a flop or macro: the leading part of its name, up to the first index or dot
proc unit_of {inst} {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} { return $name }
    if {[regexp {^([A-Za-z_]+[A-Za-z0-9_]*?)(\.|\[|_reg|\$)} $name -> unit]} { return $unit }
    return [lindex [split $name .] 0]
}

proc is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

# walk from an instance in one direction ("out": through outputs to loads, "in": through inputs to
# drivers), and return the dict of units reached
proc walk {start direction depth} {
    set units {}
    set seen [dict create [$start getName] 1]
    set front [list $start]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set output [$iterm isOutputSignal]
                if {($direction eq "out") != $output} continue
                foreach other [$net getITerms] {
                    if {($direction eq "out") == [$other isOutputSignal]} continue
                    set peer [$other getInst]
                    set name [$peer getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    if {[is_stop $peer]} {
                        dict set units [unit_of $peer] 1
                    } else {
                        lappend next $peer
                    }
                }
                if {[llength [$net getBTerms]]} { dict set units port 1 }
            }
        }
        set front $next
    }
    return $units
}

set cells 0
set reached {}
set own {}
set window_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![centre_in $inst $wx1 $wy1 $wx2 $wy2 $dbu]} continue
    incr cells
    if {[$master isSequential]} { dict incr own [unit_of $inst] }
    set units [dict merge [walk $inst in $depth] [walk $inst out $depth]]
    foreach unit [dict keys $units] { dict incr reached $unit }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set window_nets [$net getName] 1 }
    }
}
if {$cells == 0} {
    error "window_units: no cell in the window"
}
puts [format "window x %g-%g y %g-%g um: %d cells, %d of them flops, %d signal nets" $wx1 $wx2 $wy1 $wy2 \
    $cells [tcl::mathop::+ 0 {*}[dict values $own]] [dict size $window_nets]]
puts "  flops of the window by unit: $own"
puts "  units reached within $depth cells, by window cells reaching each:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $reached] {
    puts [format "    %-36s %5d" $unit $count]
}

# nets that span the window
set cx [expr {($wx1 + $wx2) / 2.0 * $dbu}]
set cy [expr {($wy1 + $wy2) / 2.0 * $dbu}]
set spanning 0
set passing 0
set passing_long 0
set passing_units {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set b [[$iterm getInst] getBBox]
        lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
        lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set b [$bpin getBBox]
            lappend xs [$b xMin]
            lappend ys [$b yMin]
        }
    }
    if {[llength $xs] < 2} continue
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    if {$cx < $x1 || $cx > $x2 || $cy < $y1 || $cy > $y2} continue
    incr spanning
    if {[dict exists $window_nets [$net getName]]} continue
    incr passing
    if {($x2 - $x1) + ($y2 - $y1) > 100 * $dbu} { incr passing_long }
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_stop $inst]} { dict set units [unit_of $inst] 1 }
    }
    foreach unit [dict keys $units] { dict incr passing_units $unit }
}
puts "  nets spanning the window's centre: $spanning, of them $passing with no pin in the window ($passing_long over 100 um of half-perimeter)"
puts "  units of the flops and macros on the passing nets, by nets:"
foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $passing_units] 0 29] {
    puts [format "    %-36s %5d" $unit $count]
}
