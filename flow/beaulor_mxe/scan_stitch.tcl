# Top scan chain stitching

set block [ord::get_db_block]
set chain_dir $::env(TOP_SCAN_DIR)
file mkdir $chain_dir
set max_chain_length 1000
set column_width [ord::microns_to_dbu 4.0]

proc inst_x {inst} {
    lindex [$inst getLocation] 0
}

proc inst_y {inst} {
    lindex [$inst getLocation] 1
}

# Follow a clock pin back through clock gates to its clock port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [[$driver getInst] findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [[$driver getInst] findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Remove a driver whose net has no load left, and the drivers behind it
proc remove_dead_driver {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

# Order flops in columns of 4 um, up one column and down the next
proc snake_order {flops column_width} {
    set columns [dict create]
    foreach inst $flops {
        dict lappend columns [expr {[inst_x $inst] / $column_width}] $inst
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} [dict get $columns $column]]
        if {!$upward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set upward [expr {!$upward}]
    }
    return $order
}

# Count the chains: the tiles own the first ones, hclk takes the last
set tile_master [[ord::get_db] findMaster mxe_tile]
set chains_per_tile 0
foreach mterm [$tile_master getMTerms] {
    if {[string match {scan_in*} [$mterm getName]]} {
        incr chains_per_tile
    }
}
set tile_chains 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        incr tile_chains $chains_per_tile
    }
}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr port_count
    }
}
set hclk_chain [expr {$port_count - 1}]
set clk_chain_count [expr {$port_count - $tile_chains - 1}]
if {$clk_chain_count < 1} {
    utl::error FLW 13 "scan: $port_count scan_in ports leave no chain for the top"
}

# Sort the top's scan flops by clock
set domain_flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $clock]} {
        utl::error FLW 14 "scan: [$inst getName] is clocked from '$clock', not clk or hclk"
    }
    dict lappend domain_flops $clock $inst
}
puts "scan: [llength [dict get $domain_flops clk]] clk flops into chains $tile_chains to\
    [expr {$tile_chains + $clk_chain_count - 1}], [llength [dict get $domain_flops hclk]] hclk flops into chain $hclk_chain"

# Group the clk flops by the clock gate that drives them
# Consecutive flops of a chain then share a gated branch of the tree, so
# that a shift path does not cross from one branch of the tree to another,
# whose arrivals differ and which only hold buffers had evened out.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
set groups [dict create]
foreach inst [dict get $domain_flops clk] {
    dict lappend groups [clock_gate $inst] $inst
}
set group_heights {}
dict for {gate members} $groups {
    set sum 0
    foreach inst $members {
        incr sum [inst_y $inst]
    }
    lappend group_heights [list $gate [expr {double($sum) / [llength $members]}]]
}
puts "scan: clk flops behind [dict size $groups] clock gates and the free clock"

# Cut the flops into chains of equal length, gate by gate, the gates in the
# order of their mean height
set clk_flops {}
foreach entry [lsort -real -index 1 $group_heights] {
    set members [dict get $groups [lindex $entry 0]]
    lappend clk_flops {*}[lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $members]
}
set total [llength $clk_flops]
set chains [dict create]
for {set band 0} {$band < $clk_chain_count} {incr band} {
    set first [expr {$band * $total / $clk_chain_count}]
    set last [expr {($band + 1) * $total / $clk_chain_count - 1}]
    dict set chains [expr {$tile_chains + $band}] [lrange $clk_flops $first $last]
}
dict set chains $hclk_chain [dict get $domain_flops hclk]

# Order each chain gate by gate, in columns within a gate
proc chain_order {flops column_width} {
    set parts [dict create]
    foreach inst $flops {
        dict lappend parts [clock_gate $inst] $inst
    }
    set order {}
    foreach gate [dict keys $parts] {
        lappend order {*}[snake_order [dict get $parts $gate] $column_width]
    }
    return $order
}

set out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
dict for {chain flops} $chains {
    if {[llength $flops] > $max_chain_length} {
        utl::error FLW 15 "scan: chain $chain would hold [llength $flops] flops"
    }
    set order [chain_order $flops $column_width]

    # Move a synchronizer's first stage off the end of the chain
    set end_index [expr {[llength $order] - 1}]
    while {$end_index > 0 && [string match *first_stage* [[lindex $order $end_index] getName]]} {
        incr end_index -1
    }
    if {$end_index < [llength $order] - 1} {
        set kept [lrange $order 0 $end_index]
        set moved [lrange $order [expr {$end_index + 1}] end]
        set order [concat $moved $kept]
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

    # Drive the port through a buffer of its own beside the pin, and remove
    # the constant that drove it
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    remove_dead_driver $old_net
    set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$chain"]
    set pin_box [$out_port getBBox]
    $buffer setLocation [$pin_box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    $buffer setDoNotTouch 1

    # Write the order for the scan simulation
    set file [open $chain_dir/chain$chain.txt w]
    puts $file "# scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops, each QN inverts"
    foreach inst $order {
        puts $file [string map {\\ {}} [$inst getName]]
    }
    close $file
    puts "scan: chain $chain holds [llength $order] flops, ends at [string map {\\ {}} [[lindex $order end] getName]]"
}

# Tie the new buffers to the supplies
global_connect
