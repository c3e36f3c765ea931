set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)

# one corner a session, since with several loaded the fast model took the slow delays
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $level
read_spef $::env(VIEWS_SPEF)

# the mode's written view without its port drivers, which write_timing_model would count into
# every arc
set handle [open $::env(VIEWS_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set undriven [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set constraints $::env(VIEWS_OUT).sdc
set handle [open $constraints w]
puts $handle [join $undriven "\n"]
close $handle
read_sdc $constraints

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEWS_OUT)
puts "views-model: $level at $corner written to $::env(VIEWS_OUT)"
