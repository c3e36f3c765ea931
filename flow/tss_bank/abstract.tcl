# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(TSS_ABSTRACT_CORNER)
set source $::env(TSS_ABSTRACT_SOURCE)
foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# each view is written to the objects folder and replaces the result only where its content
# differs, so that the top's flow does not restart on a view that is only newer
proc replace_if_changed {written target} {
    if {[file exists $target] && ![catch {exec cmp -s $written $target}]} {
        file delete $written
        puts "abstract: [file tail $target] unchanged"
        return
    }
    file rename -force $written $target
    puts "abstract: [file tail $target] written"
}

# the bank's constraints without port drivers, which write_timing_model would fold into every arc
# Past the tree, the clocks are propagated and the port budgets follow the tree. A routed bank is
# timed on its extracted parasitics.
set ::tss_abstract_view 1
set ::clock_tree_built [expr {![string match {[123]_*} $source]}]
read_sdc $::env(TSS_SDC)
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
    read_spef $::env(RESULTS_DIR)/$source.spef
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tss_bank_$corner $::env(OBJECTS_DIR)/tss_bank_$corner.lib

# slew limit on the data inputs
# The view's setup and hold checks are scalars, taken with no driver on the inputs, so the delay
# that a slow edge adds inside the bank is not in them: on the fourth pass's top, a 251 ps edge into
# in_tag[15] made the bank's first hold buffer take 122.7 ps, and flat timing missed setup by 55.7 ps
# where the view met it. Each input but the clock gets a max_transition of 80 ps, which the top's
# repair meets and sign-off checks.
set handle [open $::env(OBJECTS_DIR)/tss_bank_$corner.lib]
set lines [split [read $handle] "\n"]
close $handle
set limited {}
set limits 0
foreach line $lines next [lrange $lines 1 end] {
    lappend limited $line
    if {[string trim $line] eq "direction : input;" && [string trim $next] ne "clock : true;"} {
        lappend limited "[regsub {\S.*$} $line {}]max_transition : 80;"
        incr limits
    }
}
if {!$limits} {
    utl::error FLW 912 "no data input in the bank's view"
}
set handle [open $::env(OBJECTS_DIR)/tss_bank_$corner.lib w]
puts -nonewline $handle [join $limited "\n"]
close $handle
puts "abstract: max_transition of 80 ps on $limits inputs"
replace_if_changed $::env(OBJECTS_DIR)/tss_bank_$corner.lib $::env(RESULTS_DIR)/tss_bank_$corner.lib

if {$corner ne "WC"} {
    exit
}

# ports for the top's synthesis
# The top reads only the bank's pins in synthesis. This copy changes only with them, so that a
# new layout of the bank does not start the top's synthesis again.
proc pin_lines {file} {
    if {![file exists $file]} { return {} }
    set handle [open $file]
    set pins [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\s*(pin|bus)\(}]
    close $handle
    return $pins
}
set synth_view $::env(RESULTS_DIR)/tss_bank_ports.lib
if {[pin_lines $synth_view] ne [pin_lines $::env(RESULTS_DIR)/tss_bank_WC.lib]} {
    file copy -force $::env(RESULTS_DIR)/tss_bank_WC.lib $synth_view
}

# layout view
set lef $::env(OBJECTS_DIR)/tss_bank.lef
write_abstract_lef -bloat_occupied_layers $lef

# M6 obstruction with the top's bands cut out
# The abstract blocks every occupied layer over the whole bank, M6 too. The M6 rectangle is
# replaced by the strips between the bands that the bank left to the top.
set block [ord::get_db_block]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
set strips {}
set y [$die yMin]
foreach band [lsort -integer -index 0 $bands] {
    lassign $band y1 y2
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" 0 [ord::dbu_to_microns $y] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $y1]]
    set y $y2
}
lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" 0 [ord::dbu_to_microns $y] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set index [lsearch -exact $lines "    LAYER M6 ;"]
if {$index < 0 || ![string match "*RECT*" [lindex $lines [expr {$index + 1}]]]} {
    utl::error FLW 906 "no M6 obstruction in $lef"
}
set lines [lreplace $lines [expr {$index + 1}] [expr {$index + 1}] {*}$strips]
set file [open $lef w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "abstract: M6 blocked but for [llength $bands] bands"
replace_if_changed $lef $::env(RESULTS_DIR)/tss_bank.lef

# routing copy for the top's flow, without the M6 obstruction
# OpenROAD's global router gives M7 no capacity above a block's M6 obstruction, which left the north
# ports no vertical track across the upper banks. The top's floorplan blocks M6 over each bank by
# routing blockages of its own instead, taken from the obstruction in tss_bank.lef.
set route_lef $::env(OBJECTS_DIR)/tss_bank_route.lef
set file [open $route_lef w]
puts -nonewline $file [join [lreplace $lines $index [expr {$index + [llength $strips]}]] "\n"]
close $file
replace_if_changed $route_lef $::env(RESULTS_DIR)/tss_bank_route.lef
