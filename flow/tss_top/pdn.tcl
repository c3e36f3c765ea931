# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M8 and M9 straps as the top's supply pins
# Vias from M6 to M7 and from M8 to M9 are spread to the cut pitches that the kit's spacing rules need.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(TSS_M5_STRAPS) offset pitch width spacing
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

# M6 straps clear of the banks' M6 bands
# Each bank leaves a third of its M6 tracks to the top, in bands between the M6 blockages that the
# floorplan puts over it. pdngen put the core's M6 straps wherever the blockages left room, which is
# in those bands, and the top's routes lost the one horizontal layer they have over a bank. The
# offset is chosen so that every strap pair falls on a blocked strip instead, where pdngen leaves it
# out.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set pair [expr {2 * $m6_width + $m6_spacing}]
set bands {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "tss_bank"} continue
    set box [$inst getBBox]
    set strips {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set strip [$obstruction getBBox]
        if {[[$strip getTechLayer] getName] ne "M6"} continue
        if {[$strip xMin] < [$box xMin] || [$strip xMax] > [$box xMax] || [$strip yMin] < [$box yMin] || [$strip yMax] > [$box yMax]} continue
        lappend strips [list [ord::dbu_to_microns [$strip yMin]] [ord::dbu_to_microns [$strip yMax]]]
    }
    set strips [lsort -real -index 0 $strips]
    foreach below [lrange $strips 0 end-1] above [lrange $strips 1 end] {
        lappend bands [list [lindex $below 1] [lindex $above 0]]
    }
}
if {![llength $bands]} {
    utl::error FLW 911 "no M6 blockage over the banks"
}
set m6_offset 0.513
set best -1.0
for {set offset 0.0} {$offset < $m6_pitch} {set offset [expr {$offset + 0.012}]} {
    set bottom [expr {$offset - $m6_width / 2}]
    set clearance 1e9
    foreach band $bands {
        lassign $band low high
        set phase [expr {fmod($low - $bottom, $m6_pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $m6_pitch}] }
        set gap [expr {min($phase - $pair, $m6_pitch - $phase - ($high - $low))}]
        set clearance [expr {min($clearance, $gap)}]
    }
    if {$clearance > $best} { lassign [list $offset $clearance] m6_offset best }
}
puts [format "pdn: M6 straps at offset %.3f um, %.3f um clear of the banks' bands" $m6_offset $best]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

lassign $::env(TSS_M7_STRAPS) offset pitch width spacing
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset

# M9 carries no signal, so it is filled with strap pairs close to the kit's 2 um width limit, and a
# 16 um bump then lands on three straps of its rail. With 1.6 um every 21.6 um on M8 and M9 the
# routed fourth pass dropped 3.39% on VDD and 4.13% on VSS against 2%.
# M8 is the top's third horizontal layer over the banks, where the banks take M2 to M5 and two
# thirds of M6, so its pairs stand further apart (TSS_M8_STRAP_PITCH). With pairs every 5.4 um and
# no signal on M8, the global route of the 2 to 1 top kept over 10,000 horizontal overflows.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 0.5 -pitch $::env(TSS_M8_STRAP_PITCH) -offset 3.45
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 0.5 -pitch 5.4 -offset 3.45
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# rams: M5 straps over their M4 supply pins, and M6 and M7 straps up to the core's M8
# A ram's current otherwise reached M7 through the one or two core M6 straps over it: on the placed
# top with the dense M8 and M9, the context RAM dropped 1.70% on VDD, of which 0.79 points were on
# M6 and 0.23 on M7. With these straps it dropped 0.97%.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_64x28} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid ram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid ram -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 0.5
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid ram -layers {M7 M8}

# banks: the top's M7 straps join their M6 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells tss_bank
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
