read_db $::env(RESULTS_DIR)/$::env(TSS_PICTURE_SOURCE).odb
set block [ord::get_db_block]
set boxes [file rootname $::env(TSS_PICTURE)].boxes
set file [open $boxes w]

proc put_box {file kind box} {
    puts $file [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline, cells, macros and pins
put_box $file die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        put_box $file macro [$inst getBBox]
    } elseif {[string match SDFH* [$master getName]]} {
        put_box $file flop [$inst getBBox]
    } else {
        put_box $file cell [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { put_box $file pin $box }
    }
}
close $file

exec klayout -zz -r $::env(TSS_FLOW)/picture.py -rd boxes=$boxes -rd picture=$::env(TSS_PICTURE)
file delete $boxes
