set level $::env(VIEWS_LEVEL)
set corners {SS TT FF}

# all three corners in one session, so that the register taken for the mean clock arrival is the
# one nearest the mean at each of them
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(VIEWS_NETLIST)
link_design $level
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# the mode's constraints, caught with every message that reading them prints
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEWS_SDC)} message]
set said [string trim [sta::redirect_string_end]]
if {$failed} {
    puts "views-sdc: $::env(VIEWS_SDC) does not read: $message"
    exit 1
}
if {$said ne ""} {
    puts $said
}

# worst slack of each corner, to hold the view against
proc slacks {} {
    set figures {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            lappend figures [format "%s %s %.2f" $corner $side [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
        }
    }
    return $figures
}

if {$::env(VIEWS_STEP) eq "write"} {
    write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT)
    set handle [open $::env(VIEWS_OUT).slack w]
    puts $handle [join [slacks] "\n"]
    close $handle
    puts "views-sdc: $level [file tail $::env(VIEWS_SDC)] written to $::env(VIEWS_OUT)"
    exit 0
}

# read back: nothing printed while reading, and every corner's worst slack as with the source
set problems 0
if {$said ne ""} {
    puts "views-sdc: reading $::env(VIEWS_SDC) printed the messages above"
    incr problems
}
set handle [open $::env(VIEWS_SDC).slack]
set expected [split [string trim [read $handle]] "\n"]
close $handle
set measured [slacks]
if {[llength $expected] != [llength $measured]} {
    puts "views-sdc: $::env(VIEWS_SDC).slack holds [llength $expected] figures, not [llength $measured]"
    exit 1
}
foreach line $measured reference $expected {
    lassign $line corner side slack
    lassign $reference - - source
    set ok [expr {abs($slack - $source) <= 0.05}]
    puts [format "views-sdc: %s %s %s worst slack %.2f ps, %.2f ps with the source constraints, %s" \
        [file tail $::env(VIEWS_SDC)] $corner $side $slack $source [expr {$ok ? "ok" : "MISS"}]]
    if {!$ok} { incr problems }
}
exit [expr {$problems ? 1 : 0}]
