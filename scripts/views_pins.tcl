set level $::env(VIEWS_LEVEL)
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "views-pins: $::env(VIEWS_DATABASE) holds [$block getName], not $level"
    exit 1
}
set die [$block getDieArea]
proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

set handle [open $::env(VIEWS_OUT).part w]
puts $handle [join [list die $level [um [$die dx]] [um [$die dy]]] "\t"]

# blocks and RAMs placed inside the level
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts $handle [join [list macro $level [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]] "\t"]
}

# signal pins by bus: edge, layer and span along the edge
set groups {}
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set group [regsub {\[\d+\]$} [$bterm getName] ""]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { incr unplaced; continue }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMin] <= [$die yMin]} {
                set edge south
                set along $x
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
                set along $x
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
                set along $y
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set along $y
            } else {
                set edge inside
                set along $x
            }
            set key [list $group [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName]]
            dict lappend groups $key [list [$bterm getName] $along]
        }
    }
}
if {$unplaced} {
    puts "views-pins: $unplaced pins of $level have no shape"
    exit 1
}
dict for {key pins} $groups {
    set positions [lmap pin $pins {lindex $pin 1}]
    set names [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    puts $handle [join [concat pins $level $key [llength $names] [um [tcl::mathfunc::min {*}$positions]] [um [tcl::mathfunc::max {*}$positions]]] "\t"]
}
close $handle
file rename -force $::env(VIEWS_OUT).part $::env(VIEWS_OUT)
puts "views-pins: $level, [dict size $groups] pin groups, written to $::env(VIEWS_OUT)"
