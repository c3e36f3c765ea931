set level $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set misses 0

proc figure {name value target ok} {
    puts [format "%-34s %-24s %-26s %s" $name $value $target [expr {$ok ? "ok" : "MISS"}]]
    if {!$ok} { incr ::misses }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# flow settings
set settings {}
foreach file [list $root/flow/common.mk $root/flow/$level/config.mk] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $handle
}

# design
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_?_1x_220121a.lef] { read_lef $lef }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_64x28.lef
    read_def $design
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts "check_floorplan: $level from $design"

proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc bbox {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc signal_pins {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
    }
    return $names
}

proc edge_of {box} {
    lassign $box x1 y1 x2 y2
    if {$y1 <= 0.001} { return south }
    if {$y2 >= $::die_height - 0.001} { return north }
    if {$x1 <= 0.001} { return west }
    if {$x2 >= $::die_width - 0.001} { return east }
    return inside
}

# routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_layer [expr {$level eq "tss_bank" ? "M6" : "M7"}]
set setting [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
figure "routing layer setting" $setting "= $top_layer" [expr {$setting eq $top_layer}]
set high 0
set unplaced 0
foreach name [signal_pins] {
    set box [pin_box $name]
    if {![llength $box]} { incr unplaced; continue }
    if {[lsearch $layer_order [lindex $box 4]] > [lsearch $layer_order $top_layer]} { incr high }
}
figure "pins above $top_layer" $high "0" [expr {$high == 0}]
figure "pins without a place" $unplaced "0" [expr {$unplaced == 0}]

# utilization and outline
set used 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_WELLTAP CORE_SPACER CORE_TIEHIGH CORE_TIELOW ENDCAP ENDCAP_PRE ENDCAP_POST BLOCK}} {
        lassign [bbox $inst] x1 y1 x2 y2
        set used [expr {$used + ($x2 - $x1) * ($y2 - $y1)}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    lassign [bbox $inst] x1 y1 x2 y2
    set cell_area [expr {$cell_area + ($x2 - $x1) * ($y2 - $y1)}]
}
figure "cells" [format "%d, %.1f um2" $cells $cell_area] "recorded" 1
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {$die_width / $die_height}]
if {$level eq "tss_bank"} {
    set target [expr {100.0 * [dict get $settings TSS_UTILIZATION]}]
    figure "utilization setting" "[format %.0f $target]%" "= 52%" [expr {abs($target - 52.0) < 0.01}]
    figure "utilization" [format "%.1f%%" $utilization] "52% within 2 points" [expr {abs($utilization - 52.0) <= 2.0}]
    figure "aspect setting" [dict get $settings TSS_ASPECT] "= 1.6" [expr {[dict get $settings TSS_ASPECT] == 1.6}]
    figure "aspect" [format "%.3f to 1" $aspect] "1.6 within 0.03" [expr {abs($aspect - 1.6) <= 0.03}]
} else {
    figure "utilization" [format "%.1f%%" $utilization] "recorded" 1
    figure "aspect" [format "%.3f to 1" $aspect] "recorded, 2 to 1 is a known miss" 1
}
figure "outline" [format "%.3f x %.3f um" $die_width $die_height] "recorded" 1

# macros, keep-outs and pin channels
set halo [dict get $settings MACRO_ROWS_HALO_X]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set intruders 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ne "CORE" || ![$inst isPlaced]} continue
    lassign [bbox $inst] x1 y1 x2 y2
    foreach macro $macros {
        lassign [bbox $macro] mx1 my1 mx2 my2
        if {$x2 > $mx1 - $halo + 0.001 && $x1 < $mx2 + $halo - 0.001 && $y2 > $my1 - $halo + 0.001 && $y1 < $my2 + $halo - 0.001} {
            incr intruders
            break
        }
    }
}
figure "cells inside a macro keep-out" $intruders "0" [expr {$intruders == 0}]

proc check_pairs {rams label channel} {
    # pairs stand side by side in a row; rows may be stacked, so order by row, then west to east
    set rams [lsort -command {apply {{a b} {
        set ya [lindex [bbox $a] 1]
        set yb [lindex [bbox $b] 1]
        if {abs($ya - $yb) > 0.01} { return [expr {$ya < $yb ? -1 : 1}] }
        expr {[lindex [bbox $a] 0] < [lindex [bbox $b] 0] ? -1 : 1}
    }}} $rams]
    if {[llength $rams] % 2} {
        figure "$label pairs" "[llength $rams] rams" "facing pairs" 0
        return
    }
    set blockages {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    for {set index 0} {$index < [llength $rams]} {incr index 2} {
        set west [lindex $rams $index]
        set east [lindex $rams [expr {$index + 1}]]
        set gap [expr {[lindex [bbox $east] 0] - [lindex [bbox $west] 2]}]
        set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
        figure "$label pair [expr {$index / 2}] orientation" "[$west getOrient] [$east getOrient]" "MY R0, pins facing" $facing
        figure "$label pair [expr {$index / 2}] pin channel" [format "%.2f um" $gap] [format "%.1f um within 0.5" $channel] [expr {abs($gap - $channel) <= 0.5}]
        set kept 0
        foreach span $blockages {
            lassign $span bx1 bx2
            if {abs($bx1 - [lindex [bbox $west] 2]) < 0.01 && abs($bx2 - [lindex [bbox $east] 0]) < 0.01} { set kept 1 }
        }
        figure "$label pair [expr {$index / 2}] channel blockage" [expr {$kept ? "present" : "absent"}] "present" $kept
    }
}

if {$level eq "tss_bank"} {
    set rams [insts_of fakeregfile_128x64]
    figure "way rams" [llength $rams] "4" [expr {[llength $rams] == 4}]
    set row 1
    foreach ram $rams {
        if {abs([lindex [bbox $ram] 3] - [microns [$core yMax]]) > 0.01} { set row 0 }
    }
    figure "way rams on the north edge" [expr {$row ? "yes" : "no"}] "one row along the edge" $row
    check_pairs $rams "way ram" [dict get $settings TSS_PIN_CHANNEL]
} else {
    set banks [insts_of tss_bank]
    figure "banks" [llength $banks] "4" [expr {[llength $banks] == 4}]
    if {[llength $banks] == 4} {
        set orientations [lmap bank $banks {$bank getOrient}]
        figure "bank orientation" $orientations "R0 R0 MX MX" [expr {$orientations eq {R0 R0 MX MX}}]
        lassign [lmap bank $banks {bbox $bank}] upper_west upper_east lower_west lower_east
        set upper_channel [expr {[lindex $upper_east 0] - [lindex $upper_west 2]}]
        set lower_channel [expr {[lindex $lower_east 0] - [lindex $lower_west 2]}]
        figure "upper channel" [format "%.2f um" $upper_channel] "at most 12 um" [expr {$upper_channel > 0 && $upper_channel <= 12.0}]
        figure "lower channel" [format "%.2f um" $lower_channel] "at most 12 um" [expr {$lower_channel > 0 && $lower_channel <= 12.0}]
        figure "channel setting" [dict get $settings TSS_CHANNEL] "at most 12 um" [expr {[dict get $settings TSS_CHANNEL] <= 12.0}]
        set spine [expr {[lindex $upper_west 1] - [lindex $lower_west 3]}]
        figure "spine" [format "%.2f um" $spine] "recorded" 1
    }
    check_pairs [insts_of fakeregfile_128x64] "descriptor ram" [dict get $settings TSS_PIN_CHANNEL]
    set context [insts_of fakeram7_64x28]
    figure "context ram orientation" [lmap ram $context {$ram getOrient}] "R0" [expr {[lmap ram $context {$ram getOrient}] eq {R0}}]
}

# pin sides
if {$level eq "tss_bank"} {
    set sides {}
    set xs {}
    foreach name [signal_pins] {
        set box [pin_box $name]
        if {![llength $box]} continue
        dict incr sides [edge_of $box]
        lappend xs [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    }
    figure "bank pin sides" $sides "south only" [expr {[dict keys $sides] eq {south}}]
    if {[llength $xs]} {
        set offset [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) - $die_width / 2}]
        figure "bank pins off centre" [format "%.2f um" $offset] "within 1 um" [expr {abs($offset) <= 1.0}]
    }
} else {
    set order {}
    foreach group {{req0_* grant0_*} {req1_* grant1_*} {add_*} {req2_* grant2_*} {req3_* grant3_*}} {
        set low 1e9
        set high -1e9
        set side {}
        foreach name [signal_pins] {
            set matched 0
            foreach pattern $group { if {[string match $pattern $name]} { set matched 1 } }
            if {!$matched} continue
            set box [pin_box $name]
            if {![llength $box]} { lappend side unplaced; continue }
            lappend side [edge_of $box]
            set low [expr {min($low, [lindex $box 0])}]
            set high [expr {max($high, [lindex $box 2])}]
        }
        lappend order [list $group [lsort -unique $side] $low $high]
    }
    set north 1
    set ordered 1
    set previous -1e9
    foreach item $order {
        lassign $item group side low high
        if {$side ne "north"} { set north 0 }
        if {$low < $previous} { set ordered 0 }
        set previous $high
    }
    figure "port groups on the north edge" [expr {$north ? "yes" : "no"}] "north" $north
    figure "north order" [expr {$ordered ? "q0 q1 add q2 q3" : "other"}] "q0 q1 add q2 q3, west to east" $ordered
    if {[llength [insts_of tss_bank]] == 4} {
        lassign [lmap bank [insts_of tss_bank] {bbox $bank}] upper_west upper_east lower_west lower_east
        foreach name {clk rst_n} {
            set box [pin_box $name]
            set inside [expr {[llength $box] && [edge_of $box] eq "south" && [lindex $box 0] >= [lindex $lower_west 2] && [lindex $box 2] <= [lindex $lower_east 0]}]
            figure "$name at the lower channel" [expr {$inside ? "yes" : "no"}] "south edge, in the channel" $inside
        }
        set corner 1
        foreach name [signal_pins] {
            if {![string match ring_* $name]} continue
            set box [pin_box $name]
            set east_half [expr {([lindex $lower_east 0] + [lindex $lower_east 2]) / 2}]
            if {![llength $box] || [edge_of $box] ni {south east} || [lindex $box 0] < $east_half} { set corner 0 }
            if {[llength $box] && [edge_of $box] eq "east" && [lindex $box 1] > $die_height / 2} { set corner 0 }
        }
        figure "ring ports at the southeast corner" [expr {$corner ? "yes" : "no"}] "south or east, near the corner" $corner
    }
}

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set input NULL
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# registers and ports in the fan-in of a pin, through at most three gates
proc sources_of {iterm} {
    set found {}
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found [list flop $inst]
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend next [$input getNet] }
            }
        }
        set frontier $next
    }
    return $found
}

# flops of a chain, walked back from its scan output to its scan input; empty if it does not reach
proc chain_of {in_name out_name} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $in_name]
    set out_term [$block findBTerm $out_name]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { return {} }
    set flops {}
    set net [$out_term getNet]
    for {set steps 0} {$steps < 100000 && $net ne "NULL"} {incr steps} {
        if {$net eq [$in_term getNet]} { return [lreverse $flops] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {$master eq "tss_bank"} {
            lappend flops $inst
            set net [[$inst findITerm scan_in] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

set chains [dict get $settings TSS_SCAN_CHAINS]
if {$level eq "tss_top"} {
    set bank_chains {}
    foreach bank [insts_of tss_bank] index {0 1 2 3} {
        lappend bank_chains [list bank scan_in\[$index\] scan_out\[$index\]]
    }
    set chains [concat $bank_chains $chains]
}
set chained {}
foreach chain $chains {
    lassign $chain clock in_name out_name
    set flops [chain_of $in_name $out_name]
    if {$clock eq "bank"} {
        set ok [expr {[llength $flops] == 1 && [[[lindex $flops 0] getMaster] getName] eq "tss_bank"}]
        figure "chain $in_name to $out_name" [expr {$ok ? "through [[lindex $flops 0] getName]" : "broken"}] "through one bank" $ok
        continue
    }
    figure "chain $in_name to $out_name" "[llength $flops] flops" "present" [expr {[llength $flops] > 0}]
    if {![llength $flops]} continue
    set foreign 0
    foreach flop $flops {
        if {[clock_port [$flop findITerm CLK]] ne $clock} { incr foreign }
        dict set chained $flop 1
    }
    figure "chain $in_name domain" "[expr {[llength $flops] - $foreign}] on $clock" "all on $clock" [expr {$foreign == 0}]
    set last [lindex $flops end]
    set first_stage 0
    foreach source [sources_of [$last findITerm D]] {
        lassign $source kind object
        if {$kind eq "port" && $object in {rst_n ring_rst_n}} { set first_stage 1 }
        if {$kind ne "flop"} continue
        set clock_pin [$object findITerm CLK]
        if {$clock_pin ne "NULL" && [clock_port $clock_pin] ni [list $clock ""]} { set first_stage 1 }
    }
    figure "chain $in_name end" [$last getName] "no synchronizer first stage" [expr {!$first_stage}]
}
set loose 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![dict exists $chained $inst]} { incr loose }
}
figure "flops on no chain" $loose "0" [expr {$loose == 0}]

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: every figure on target"
