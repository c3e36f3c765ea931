set level $::env(VIEWS_LEVEL)
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir [file dirname $out]

# netlist and placement parasitics of one level, in place of signoff's extracted views
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $design
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out.spef

# cells without logic stay out of the netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $out.v
puts "views: $level from $design, [llength [[ord::get_db_block] getInsts]] instances"
