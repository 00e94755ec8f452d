# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# Replace each DFFHQN by the SDFH of the same drive and flavour
# SDFH stores D at QN inverted, like DFFHQN, so the function is kept.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 1 "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan: $swapped flops swapped for scan flops, $plain plain flops left"
if {$plain > 0} {
    utl::error FLW 2 "$plain flops have no scan twin"
}
