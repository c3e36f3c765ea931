set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(POWER_DESIGN)
set spef $::env(POWER_SPEF)
set out $::env(POWER_OUT)
source $out/settings.tcl

proc stop {message} {
    puts "power-drop: $message"
    exit 1
}

# design at TT
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $design
set block [ord::get_db_block]
puts "power-drop: tss_top from $design, parasitics [expr {$spef eq {} ? {estimated from placement} : $spef}]"

# sources
foreach rail $rails {
    lassign $rail net_name layer count file
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { stop "no net $net_name in $design" }

    # PSM joins each source to the node nearest to it on the rail's top layer, even off the die,
    # so every bump must sit on a shape of that layer.
    set top ""
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set box_layer [$box getTechLayer]
            if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
            if {$top eq "" || [$box_layer getRoutingLevel] > [$top getRoutingLevel]} { set top $box_layer }
            lappend boxes [list [$box_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$top eq "" || [$top getName] ne $layer} {
        stop "the sources of $net_name are on $layer, but its grid's top layer is [expr {$top eq {} ? {none} : [$top getName]}]"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[llength $lines] != $count} { stop "$file holds [llength $lines] sources, not $count" }
    foreach line $lines {
        if {![regexp {^\s*([-0-9.eE+]+),\s*([-0-9.eE+]+),} $line -> x y]} { stop "unparsed source line '$line' in $file" }
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        set on 0
        foreach box $boxes {
            lassign $box name x0 y0 x1 y1
            if {$name eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on 1; break }
        }
        if {!$on} { stop "source '$line' of $net_name is on no $layer shape of the rail" }
    }
}

# parasitics
# The platform gives M8 and M9 no resistance, which stops PSM; these are the extraction rules'
# values, as in the flow's final stage. PSM takes each value as the resistance per um of a
# minimum-width wire, so a 1.6 um M9 strap has 0.22 ohm per um.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
if {$spef eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# mode func
set ::clock_tree_built [regexp {/[4-6]_[^/]*\.odb$} $design]
read_sdc $root/constraints/tss_top.func.sdc

# activity of the workload window
read_vcd -scope replay_top_tb/dut $::env(POWER_VCD)
set registers 0
set annotated 0
foreach pin [get_pins -of_objects [get_cells -filter "is_macro != 1 && is_memory != 1" [all_registers -edge_triggered -cells]] -filter "direction == output"] {
    incr registers
    if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr annotated }
}
if {!$registers} { stop "no register outputs in $design" }

# power of the top's own cells, from the total less the macros' Liberty figures
# The banks take the power of their own sign-off run and the RAMs the specification's figures.
set banks [get_cells -filter "ref_name == tss_bank" *]
if {[llength $banks] != 4} { stop "[llength $banks] instances of tss_bank in the top, not 4" }
set macros {}
foreach bank $banks {
    dict set macros $bank [expr {$bank_mw * 1e-3}]
}
dict for {name mw} $macro_mw {
    foreach ram [get_cells -filter "ref_name == $name" *] {
        dict set macros $ram [expr {$mw * 1e-3}]
    }
}
set scene [sta::cmd_scene]
set own_w [lindex [sta::design_power $scene] 3]
set bank_w 0.0
set ram_w 0.0
dict for {macro watts} $macros {
    set own_w [expr {$own_w - [lindex [sta::instance_power $macro $scene] 3]}]
    if {$macro in $banks} {
        set bank_w [expr {$bank_w + $watts}]
    } else {
        set ram_w [expr {$ram_w + $watts}]
    }
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $macro] getName] -power $watts
}
set power_w [expr {$own_w + $bank_w + $ram_w}]
if {$own_w <= 0.0} { stop "the top's own cells have no power" }

# static drop, each rail fed at its bumps
# Cells added after the floorplan keep unconnected supply pins until the flow connects them again
# at its end, and PSM would leave their power out.
global_connect
set drops {}
foreach rail $rails {
    lassign $rail net_name layer count file
    set voltages $out/$net_name.voltages
    if {[catch {tee -variable report [list analyze_power_grid -net $net_name -vsrc $file -voltage_file $voltages]} message]} {
        stop "analyze_power_grid on $net_name: $message"
    }
    if {![regexp {Total power\s*:\s*(\S+) W} $report -> psm_w] || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop_v]} {
        stop "no total power or worst drop in PSM's report on $net_name:\n$report"
    }
    if {abs($psm_w - $power_w) > 0.01 * $power_w} {
        stop [format "PSM's total power on %s, %.2f mW, is not the check's %.2f mW" $net_name [expr {$psm_w * 1e3}] [expr {$power_w * 1e3}]]
    }

    # the cell at the worst drop
    set handle [open $voltages]
    gets $handle
    set worst ""
    set worst_v [expr {$net_name eq "VSS" ? -1.0 : 1e9}]
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst - - - - voltage
        if {$net_name eq "VSS" ? $voltage > $worst_v : $voltage < $worst_v} { lassign [list $inst $voltage] worst worst_v }
    }
    close $handle
    dict set drops $net_name [list [expr {100.0 * $drop_v / $volts}] [string map {\\ ""} $worst]]
}

# figures
set misses 0
proc row {figure value {limit ""} {result ""}} {
    puts [format "%-28s %-38s %-14s %s" $figure $value $limit $result]
}
set share [expr {100.0 * $annotated / $registers}]
set floor $::env(POWER_ANNOTATED_FLOOR)
set result [expr {$share >= $floor ? "PASS" : "MISS"}]
if {$result eq "MISS"} { incr misses }
row "figure" "value" "limit" "result"
row "register outputs from VCD" [format "%d of %d, %.1f%%" $annotated $registers $share] "at least $floor%" $result
row "power at TT" [format "%.2f mW" [expr {$power_w * 1e3}]]
row "  top's own cells" [format "%.2f mW" [expr {$own_w * 1e3}]]
row "  banks" [format "%.2f mW, %d of %.2f, sign-off %s" [expr {$bank_w * 1e3}] [llength $banks] $bank_mw $bank_verdict]
row "  RAMs" [format "%.2f mW, %d" [expr {$ram_w * 1e3}] [expr {[dict size $macros] - [llength $banks]}]]
dict for {net_name figures} $drops {
    lassign $figures drop worst
    set result [expr {$drop <= $drop_limit ? "PASS" : "MISS"}]
    if {$result eq "MISS"} { incr misses }
    row "$net_name worst drop" [format "%.3f%% of %.2f V" $drop $volts] "at most $drop_limit%" $result
    row "  worst cell" $worst
}
if {$misses} { stop "$misses misses" }
puts "power-drop: every figure within its limit"
