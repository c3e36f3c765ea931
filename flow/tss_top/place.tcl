set block [ord::get_db_block]

# the thinned windows of flow/tss_top/place_thin.tcl come off once the global placement is done,
# since the legalizer would take them as hard blockages
set thinned 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr thinned
    }
}
if {$thinned != [llength $::env(TSS_PLACE_THIN)] / 5} {
    utl::error FLW 952 "$thinned partial blockages found after the global placement, where TSS_PLACE_THIN gives [expr {[llength $::env(TSS_PLACE_THIN)] / 5}]"
}
puts "place: $thinned thinned windows taken off after the global placement"

source $::env(TSS_FLOW)/scan_stitch.tcl

# buffers at the scan ports
# The flow buffers the ports before the chains are stitched, when the scan ports have no load or
# driver, so each gets its buffer here. insert_buffer crashes on these nets, so the buffer is made in
# the database.
set master [[ord::get_db] findMaster $::env(TSS_PORT_BUFFER)]
set buffered 0
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set inner [odb::dbNet_create $block ${name}_inner]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
    [$buffer findITerm [expr {$outward ? "A" : "Y"}]] connect $inner
    [$buffer findITerm [expr {$outward ? "Y" : "A"}]] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "place: $buffered scan ports buffered"

# north port buffers below their pins
# The placer leaves the buffer of a pin above an upper bank where it can, in the corner beside the bank
# or in the upper channel, and every such net then crosses the bank on M6, of which the bank leaves
# the top a third. Each goes to the spine's top row below its pin instead, or below the context RAM
# where that stands there, so that the net drops over the bank on M7.
set banks {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getBBox]
    if {[[$inst getMaster] getName] eq "tss_bank" && [$inst getOrient] eq "R0"} {
        lappend banks [$inst getBBox]
    }
}
set clearance [ord::microns_to_dbu 2.0]
set moved 0
foreach bterm [$block getBTerms] {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set over ""
    foreach box $banks {
        if {[$pin yMin] >= [$box yMin] && $x > [$box xMin] && $x < [$box xMax]} { set over $box }
    }
    set iterms [[$bterm getNet] getITerms]
    if {$over eq "" || [llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set y [expr {[$over yMin] - $clearance}]
    foreach box $macros {
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance && $y > [$box yMin] && $y < [$box yMax] + $clearance} {
            set y [expr {[$box yMin] - $clearance}]
        }
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    incr moved
}
puts "place: $moved north port buffers moved below their pins"
