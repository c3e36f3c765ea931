read_db $::env(RESULTS_DIR)/$::env(TSS_REPORT_SOURCE).odb
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/$::env(TSS_REPORT_SOURCE)_units.rpt

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# regions from the banks: the flanks beside the bank rows, the spine between them, the channels
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set west $width
set east 0.0
set spine_bottom 0.0
set spine_top $height
set banks_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tss_bank"} continue
    set box [$inst getBBox]
    set west [expr {min($west, [microns [$box xMin]])}]
    set east [expr {max($east, [microns [$box xMax]])}]
    set banks_area [expr {$banks_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
    } else {
        set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
    }
}
if {$east <= $west} {
    utl::error FLW 940 "no tss_bank instance"
}
set regions [list \
    "west flank" [list 0.0 0.0 $west $height] \
    "spine" [list $west $spine_bottom $east $spine_top] \
    "east flank" [list $east 0.0 $width $height]]

proc region_of {x y} {
    foreach {name box} $::regions {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
    }
    return "channels"
}

# a register's unit is the first part of its name, with the port's generate scope kept
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_port\[[0-9]+\])\.([^.]+)\.} $name -> scope unit]} { return "$scope.$unit" }
    if {[regexp {^([^.]+)\.} $name -> unit]} { return $unit }
    return "(top)"
}

# registers by unit and region, and cell area by region
set table {}
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set region [region_of $x $y]
    dict incr area $region [expr {round([microns [$master getWidth]] * [microns [$master getHeight]] * 1000)}]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set unit [unit_of [$inst getName]]
    regsub {^g_port\[[0-9]+\]} $unit {g_port[*]} unit
    dict update table $unit entry {
        dict incr entry $region
        dict incr entry count
        dict lappend entry xs $x
        dict lappend entry ys $y
    }
}

set file [open $report w]
puts $file [format "die %.2f x %.2f um; flanks west of %.2f and east of %.2f um; spine from %.2f to %.2f um" \
    $width $height $west $east $spine_bottom $spine_top]
puts $file ""
puts $file [format "%-12s %10s %10s %8s" region "cells um2" "area um2" density]
foreach name {"west flank" spine "east flank" channels} {
    if {$name eq "channels"} {
        set size [expr {($east - $west) * ($height - $spine_top + $spine_bottom) - $banks_area}]
    } else {
        lassign [dict get $regions $name] x1 y1 x2 y2
        set size [expr {($x2 - $x1) * ($y2 - $y1)}]
    }
    set used [expr {[dict exists $area $name] ? [dict get $area $name] / 1000.0 : 0.0}]
    puts $file [format "%-12s %10.1f %10.1f %8.3f" $name $used $size [expr {$used / $size}]]
}
puts $file ""
puts $file [format "%-22s %7s %7s %7s %7s %8s %8s %8s %8s" unit flops west spine east channels "x mean" "y mean" "x span"]
foreach unit [lsort [dict keys $table]] {
    set entry [dict get $table $unit]
    set counts [lmap name {"west flank" spine "east flank" channels} {expr {[dict exists $entry $name] ? [dict get $entry $name] : 0}}]
    set xs [lsort -real [dict get $entry xs]]
    set ys [dict get $entry ys]
    set count [dict get $entry count]
    set low [lindex $xs [expr {int(0.05 * $count)}]]
    set high [lindex $xs [expr {int(0.95 * ($count - 1))}]]
    puts $file [format "%-22s %7d %7d %7d %7d %8d %8.1f %8.1f %8.1f" $unit $count {*}$counts \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] [expr {$high - $low}]]
}
close $file
puts "units: [dict size $table] units in $report"
