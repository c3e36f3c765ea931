# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M6 straps as the bank's supply pins
# M5 straps come at half the M6 pitch. At 5.4 um the halo of each ram grid cut one strap of the
# pair in every pin channel, and the ram clock buffers there dropped 1.1% of the supply.
set strap_pitch 5.4
set strap_offset 0.513
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# rams: M5 straps over their M4 supply pins
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

# M6 share of the top
# A band midway between each pair of M6 straps is kept free of the bank's own wires, so that the
# top's buses can cross the bank on M6. The bands hold a third of the M6 tracks. The flow runs
# pdngen after this script.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m6 [[ord::get_db_tech] findLayer M6]
set band [expr {$strap_pitch * $::env(TSS_M6_SHARE)}]
set centre [expr {$strap_offset + 0.336 + $strap_pitch / 2}]
set top [ord::dbu_to_microns [$core yMax]]
set bands 0
while {$centre + $band / 2 < $top} {
    set y1 [ord::microns_to_dbu [expr {$centre - $band / 2}]]
    set y2 [ord::microns_to_dbu [expr {$centre + $band / 2}]]
    odb::dbObstruction_create $block $m6 [$core xMin] $y1 [$core xMax] $y2
    set centre [expr {$centre + $strap_pitch}]
    incr bands
}
puts [format "pdn: %d M6 bands of %.3f um left to the top" $bands $band]
