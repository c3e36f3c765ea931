set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_en [[$block findBTerm scan_en] getNet]

# each DFFHQN becomes the SDFH of its drive, under the same name, on the same nets
# The platform's scan flops have QN only, like DFFHQN, so the logic around them is unchanged.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} scan_name]} continue
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "no scan flop $scan_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

# flops left without scan
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        utl::warn FLW 903 "[$inst getName] ([$master getName]) has no scan"
        incr plain
    }
}
puts "scan: $swapped flops swapped, $plain left without scan"
