foreach lib $::env(WC_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(TSS_CI_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set failures 0

proc fail {message} {
    puts "ci: $message"
    incr ::failures
}

# constraints, with every object query required to match
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::ci_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::ci_COMMAND {*}$args]
        if {![llength $found]} { fail "COMMAND $args matches nothing" }
        return $found
    }]
}
read_sdc $::env(TSS_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::ci_$command ::$command
}

# unconstrained endpoints
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    fail "unconstrained endpoints or unclocked registers"
}

# macros: fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [ord::microns_to_dbu 0.001]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fail "$name lies outside the core" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { fail "$name is turned [$inst getOrient]" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supplies: every supply pin on its net by the grid's rules, and the grid reaching every cell once the cells are legal
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
detailed_placement
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }
write_db $::env(RESULTS_DIR)/$::env(TSS_CI_STAGE)_legal.odb
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "$net: $message" }
}

if {$failures} {
    puts "ci: $failures failures"
    exit 1
}
puts "ci: constraints, macros and supplies hold"
