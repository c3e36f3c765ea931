set level $::env(TARGETS_LEVEL)
set design $::env(TARGETS_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set misses 0

proc figure {name value target ok} {
    set result [expr {$ok eq "-" ? "-" : ($ok ? "ok" : "MISS")}]
    puts [format "%-26s %-28s %-30s %s" $name $value $target $result]
    if {$result eq "MISS"} { incr ::misses }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc area {inst} {
    set box [$inst getBBox]
    return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}

# design
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_64x28.lef
    read_def $design
}
set block [ord::get_db_block]
puts "design-targets: $level from $design"
puts [format "%-26s %-28s %-30s %s" figure measured target result]

# cells: logic, taps and macros; fill and decap left out
set cells 0
set cell_area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set used 0.0
set prefix $::env(TARGETS_HOLD_PREFIX)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set used [expr {$used + [area $inst]}]
        continue
    }
    if {$type in {CORE_SPACER}} continue
    set used [expr {$used + [area $inst]}]
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    set cell_area [expr {$cell_area + [area $inst]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match $prefix* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + [area $inst]}]
    }
}
if {!$cells} {
    puts "design-targets: $design holds no cells"
    exit 1
}

# utilization and outline
set core [$block getCoreArea]
set die [$block getDieArea]
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$level eq "tss_bank"} {
    figure "utilization" [format "%.1f%%" $utilization] "52% within 3 points" [expr {abs($utilization - 52.0) <= 3.0}]
    figure "aspect, width to height" [format "%.3f to 1" $aspect] "1.6 to 1 within 5%" [expr {abs($aspect / 1.6 - 1.0) <= 0.05}]
} else {
    figure "utilization" [format "%.1f%%" $utilization] "none at the top" -
    figure "aspect, width to height" [format "%.3f to 1" $aspect] "2 to 1, from 1.9 to 2.1" [expr {$aspect >= 1.9 && $aspect <= 2.1}]
}

# die area against the specification's goal
proc goal_of {name figure} {
    set handle [open $::env(TARGETS_ROOT)/signoff/$name.limits.toml]
    set text [read $handle]
    close $handle
    foreach table [lrange [split [regsub -all -line {^\s*\[} $text "\x01\["] "\x01"] 1 end] {
        if {[regexp {^\[\[goal\]\]} $table] && [regexp -line "^\\s*figure\\s*=\\s*\"$figure\"\\s*\$" $table]
            && [regexp -line {^\s*max\s*=\s*([0-9.]+)\s*$} $table -> value]} {
            return $value
        }
    }
    puts "design-targets: signoff/$name.limits.toml sets no goal with figure $figure and a max"
    exit 1
}

set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set die_goal [goal_of $level die_area_um2]
figure "die area" [format "%.1f x %.1f um, %.0f um2" [microns [$die dx]] [microns [$die dy]] $die_area] \
    [format "at most %s um2" $die_goal] [expr {$die_area <= $die_goal}]

# channels between the bank copies, west to east in the upper and the lower pair
if {$level eq "tss_top"} {
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tss_bank"} {
            set box [$inst getBBox]
            lappend banks [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    if {[llength $banks] != 4} {
        figure "bank copies" [llength $banks] "4" 0
    } else {
        set banks [lsort -real -index 1 $banks]
        foreach pair [list [lrange $banks 2 3] [lrange $banks 0 1]] name {upper lower} {
            lassign [lsort -real -index 0 $pair] west east
            set channel [expr {[lindex $east 0] - [lindex $west 2]}]
            figure "$name channel" [format "%.2f um" $channel] "above 0, at most 12 um" [expr {$channel > 0 && $channel <= 12.0}]
        }
    }
}

# threshold voltage and hold repair
set share [expr {100.0 * $slvt / $cells}]
figure "SLVT cells" [format "%d of %d, %.1f%%" $slvt $cells $share] "at most 25%" [expr {$share <= 25.0}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
figure "hold buffers ($prefix*)" [format "%d, %.1f%% of area" $hold_cells $hold_share] "under 10% of cell area" [expr {$hold_share < 10.0}]

# static drop, from signoff's own run of each level
proc drop_of {name} {
    set report $::env(TARGETS_RUN_$name)/report.json
    if {![file readable $report]} { return "" }
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {"ir_drop_pct"\s*:\s*([-0-9.eE+]+)} $text -> value]} { return "" }
    return $value
}

proc limit_of {name} {
    set handle [open $::env(TARGETS_ROOT)/signoff/$name.limits.toml]
    set text [read $handle]
    close $handle
    if {![regexp {(?n)^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> value]} {
        puts "design-targets: signoff/$name.limits.toml sets no ir_drop_pct"
        exit 1
    }
    return $value
}

set drops {}
set names [expr {$level eq "tss_top" ? {tss_bank tss_top} : {tss_bank}}]
foreach name $names {
    set limit [limit_of $name]
    set drop [drop_of $name]
    if {$drop eq ""} {
        figure "IR drop, $name" "not run" "at most $limit%" 0
    } else {
        figure "IR drop, $name" [format "%.2f%%" $drop] "at most $limit%" [expr {$drop <= $limit}]
        lappend drops $drop
    }
}
if {$level eq "tss_top"} {
    set total [expr {[limit_of tss_bank] + [limit_of tss_top]}]
    if {[llength $drops] == 2} {
        set sum [expr {[lindex $drops 0] + [lindex $drops 1]}]
        figure "IR drop, both levels" [format "%.2f%%" $sum] "at most $total%" [expr {$sum <= $total}]
    } else {
        figure "IR drop, both levels" "not run" "at most $total%" 0
    }
}

if {$misses} {
    puts "design-targets: $misses misses"
    exit 1
}
puts "design-targets: every figure on target"
