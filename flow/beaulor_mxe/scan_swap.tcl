# Top scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each DFFHQN of the top's own logic for the SDFH of the same drive and
# flavour. Both store D inverted at QN, so the function is kept and SI and
# SE are the only new pins.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 11 "scan: $master_name has no scan twin"
    }
    set name [$inst getName]
    set nets [dict create]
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

# Stop on any plain flop that is left
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match DFF* [$master getName]]} {
        incr plain
    }
}
puts "scan: $swapped top flops swapped for scan flops, $plain plain flops left"
if {$plain > 0} {
    utl::error FLW 12 "scan: $plain flops have no scan twin"
}
