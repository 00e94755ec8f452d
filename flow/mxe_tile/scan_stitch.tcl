# Scan chain stitching

set block [ord::get_db_block]
set chain_dir $::env(TILE_SCAN_DIR)
file mkdir $chain_dir

proc inst_x {inst} {
    lindex [$inst getLocation] 0
}

proc inst_y {inst} {
    lindex [$inst getLocation] 1
}

proc sort_by_y {insts order} {
    lsort -integer $order -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $insts
}

# Count the chains from the scan input ports
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_count
    }
}
if {$chain_count == 0} {
    utl::error FLW 3 "no scan_in ports to start a chain"
}

set out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flops [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
set total [llength $flops]
puts "scan: stitching $total flops into $chain_count chains"

# Split west to east, each chain up one column of its share and down the next
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set share [lrange $flops $first $last]
    set half [expr {[llength $share] / 2}]
    set order [concat \
        [sort_by_y [lrange $share 0 [expr {$half - 1}]] -increasing] \
        [sort_by_y [lrange $share $half end] -decreasing]]

    # Keep a synchronizer's first stage off the end of the chain
    set end_index [expr {[llength $order] - 1}]
    while {$end_index > 0 && [string match -nocase *sync* [[lindex $order $end_index] getName]]} {
        incr end_index -1
    }
    if {$end_index < [llength $order] - 1} {
        set moved [lindex $order $end_index]
        set order [linsert [lreplace $order $end_index $end_index] 0 $moved]
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $source
        }
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect

    # Drive the port through a buffer of its own beside the pin. The last QN
    # also feeds the logic, and a port must not meet logic unbuffered.
    set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$chain"]
    set pin_box [$out_port getBBox]
    $buffer setLocation [$pin_box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setDoNotTouch 1
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
        foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
    } elseif {$old_net ne "NULL"} {
        # Rename a tie net that also feeds the logic. Under the port's name it
        # would read as a second driver of the port.
        $old_net rename "scan_out_tie_$chain"
    }

    # Write the order for the scan simulation
    set file [open $chain_dir/chain$chain.txt w]
    puts $file "# scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops, each QN inverts"
    foreach inst $order {
        puts $file [string map {\\ {}} [$inst getName]]
    }
    close $file
    puts "scan: chain $chain holds [llength $order] flops"
}
