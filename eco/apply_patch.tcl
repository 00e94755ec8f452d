# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
source $::env(ECO_LAYER_RC)
source $::env(ECO_PATCH)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set log [open $::env(ECO_REPORT) w]

proc say {text} {
    puts "eco: $text"
    puts $::log $text
    flush $::log
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the base layout"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Record every net whose pins change, so that its wires are rerouted
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] $net
    }
}

# Take the filler cells out and open the incremental global route
set base_insts [llength [$block getInsts]]
remove_fillers
say "base: $base_insts instances, [llength [$block getInsts]] without fillers"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Resolve a signal of the patch to a net of the layout
# A base register drives the patch through a buffer of its own beside it, so
# that its net, which may be critical, sees one small pin and no long wire.
# A port is taken behind its input buffer, and a port that had none gets
# one beside its pin, as the flow buffers every port.
set new_insts {}
set new_names [dict create]
set patch_nets [dict create]
set taps [dict create]
set anchored [dict create]
proc new_buffer {name input xy} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::env(ECO_TAP_BUF_CELL)] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lassign $xy x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touch $input
    touch $output
    lappend ::new_insts $buffer
    dict set ::new_names [$buffer getName] 1
    dict set ::anchored [$buffer getName] 1
    return $output
}
proc patch_net {word} {
    set kind [lindex $word 0]
    if {[llength $word] == 1} {
        if {![dict exists $::patch_nets $kind]} {
            dict set ::patch_nets $kind [odb::dbNet_create $::block $kind]
        }
        return [dict get $::patch_nets $kind]
    }
    if {[dict exists $::taps $word]} {
        return [dict get $::taps $word]
    }
    switch -- $kind {
        reg - macro - gate {
            set inst [find_inst [lindex $word 1]]
            set iterm [$inst findITerm [lindex $word 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco: [lindex $word 1]/[lindex $word 2] drives no net"
            }
            if {$kind eq "reg"} {
                set net [dict get $::tap_points $word]
                set tap_driver [driver_of $net]
                set net [new_buffer eco_tap_[dict size $::taps] $net [[$tap_driver getInst] getLocation]]
            }
        }
        port {
            set bterm [$::block findBTerm [lindex $word 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $word 1]"
            }
            set net [$bterm getNet]
            set loads [loads_of $net]
            if {[llength $loads] == 0} {
                set box [$bterm getBBox]
                set net [new_buffer eco_input_[dict size $::taps] $net [list [$box xMin] [$box yMin]]]
            } else {
                while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
                    set loads [loads_of $net]
                }
            }
        }
        default {
            error "eco: patch signal '$word' is not supported"
        }
    }
    dict set ::taps $word $net
    return $net
}

# Choose where the patch reads each base register: the net of its buffer
# tree, through buffers alone, whose driver has the most setup slack with
# the base layout's extracted parasitics, so that no critical branch gets
# the new load
read_spef -corner slow $::env(RESULTS_DIR)/eco_base.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_base.spef
set tap_points [dict create]
set words {}
foreach cell $eco_cells {
    dict for {pin word} [lindex $cell 2] {
        lappend words $word
    }
}
foreach register $eco_registers {
    lappend words [lindex $register 3] [lindex $register 4]
}
foreach word [lsort -unique $words] {
    if {[lindex $word 0] ne "reg"} {
        continue
    }
    set inst [find_inst [lindex $word 1]]
    set pending [list [[$inst findITerm [lindex $word 2]] getNet]]
    set best ""
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [driver_of $net]
        set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
        if {$best eq "" || $slack > $best_slack} {
            set best $net
            set best_slack $slack
        }
        foreach load [loads_of $net] {
            if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
                lappend pending [[[$load getInst] findITerm Y] getNet]
            }
        }
    }
    dict set tap_points $word $best
    say "tap: [lindex $word 1] read at [plain_name [$best getName]], setup slack [format %.1f $best_slack] ps"
}

proc scan_master {master_name} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        error "eco: $master_name has no scan twin"
    }
    return [$::db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

# Create the gates and registers of the patch
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin word} $pins {
        set net [patch_net $word]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
}
set new_registers {}
foreach register $eco_registers {
    lassign $register name master_name clock d_word qn_word
    set inst [odb::dbInst_create $block [scan_master $master_name] [db_name $name]]
    foreach {pin word} [list D $d_word QN $qn_word] {
        set net [patch_net $word]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
    lappend new_registers [list $inst $clock]
}
say "patch: [llength $eco_cells] gates and [llength $eco_registers] registers created"

# Move the changed registers to their new D cones
set old_d_nets {}
foreach change $eco_changed {
    lassign $change name word
    set inst [find_inst $name]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    lappend old_d_nets $old
    touch $old
    set net [patch_net $word]
    $iterm connect $net
    touch $net
}

# Sweep the gates that drive nothing now
set removed {}
set pending $old_d_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getBTerms] ne "" || [llength [loads_of $net]] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend pending $input
            touch $input
        }
    }
    lappend removed [list [plain_name [$inst getName]] [$master getName]]
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
say "sweep: [llength $removed] gates removed"
foreach item $removed {
    say "removed: [lindex $item 0] [lindex $item 1]"
}

# Place each new cell at the mean of the pins that it connects
proc pin_xy {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        return ""
    }
    if {[dict exists $::positions [$inst getName]]} {
        return [dict get $::positions [$inst getName]]
    }
    return [$inst getLocation]
}
set positions [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $anchored [$inst getName]]} {
            dict set positions [$inst getName] [$inst getLocation]
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set xy ""
                if {[dict exists $new_names [$other_inst getName]]} {
                    if {[dict exists $positions [$other_inst getName]]} {
                        set xy [dict get $positions [$other_inst getName]]
                    }
                } else {
                    set xy [$other_inst getLocation]
                }
                if {$xy ne ""} {
                    set sum_x [expr {$sum_x + [lindex $xy 0]}]
                    set sum_y [expr {$sum_y + [lindex $xy 1]}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            dict set positions [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $positions [$inst getName]]} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Hang each new register on the clock branch of its nearest neighbour on
# the same clock, and put it into that neighbour's scan chain after it
set chains [dict create]
foreach file [lsort [glob $::env(ECO_SCAN_BASE)/chain*.txt]] {
    set chain [string range [file rootname [file tail $file]] 5 end]
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    dict set chains $chain [list [lindex $lines 0] [lrange $lines 1 end]]
}
proc chain_of {name} {
    dict for {chain entry} $::chains {
        set index [lsearch -exact [lindex $entry 1] $name]
        if {$index >= 0} {
            return [list $chain $index]
        }
    }
    return ""
}
set siblings [dict create]
set inserted {}
foreach {clock names} $eco_clock_siblings {
    dict set siblings $clock $names
}
foreach entry $new_registers {
    lassign $entry inst clock
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach name [dict get $siblings $clock] {
        set sibling [find_inst $name]
        lassign [$sibling getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    set clock_net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    touch $clock_net

    # Insert after the neighbour, or after the registers already inserted there
    set sibling_name [plain_name [$best getName]]
    set place [chain_of $sibling_name]
    if {$place eq ""} {
        error "eco: $sibling_name is on no scan chain"
    }
    lassign $place chain index
    lassign [dict get $chains $chain] header members
    while {$index + 1 < [llength $members] && [lsearch -exact $::inserted [lindex $members [expr {$index + 1}]]] >= 0} {
        incr index
    }
    set previous [find_inst [lindex $members $index]]
    if {$index + 1 < [llength $members]} {
        set next_si [[find_inst [lindex $members [expr {$index + 1}]]] findITerm SI]
    } else {
        set next_si [[$block findInst scan_out_buffer_$chain] findITerm A]
    }
    set link [$next_si getNet]
    $next_si disconnect
    [$inst findITerm SI] connect $link
    $next_si connect [[$inst findITerm QN] getNet]
    touch $link
    set name [plain_name [$inst getName]]
    lappend ::inserted $name
    dict set chains $chain [list $header [linsert $members [expr {$index + 1}] $name]]
    say "register: $name on the clock net [$clock_net getName] of [plain_name [$best getName]]\
        ([format %.1f [expr {$best_distance / 1000.0}]] um away), scan chain $chain after [lindex $members $index]"
}

# Write the chains with their new lengths
file mkdir $::env(ECO_SCAN_DIR)
dict for {chain entry} $chains {
    lassign $entry header members
    if {[llength $members] > 1000} {
        error "eco: scan chain $chain would hold [llength $members] registers"
    }
    set handle [open $::env(ECO_SCAN_DIR)/chain$chain.txt w]
    puts $handle [regsub {[0-9]+ flops} $header "[llength $members] flops"]
    puts $handle [join $members \n]
    close $handle
}

# Legalize the new cells alone
# Every base cell is locked around the legalizer, so only patch cells move.
proc legalize_patch {} {
    source $::env(ECO_STRIP_JOIN)
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_patch
check_placement
foreach inst $new_insts {
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    say "placed: [plain_name [$inst getName]] [[$inst getMaster] getName] at\
        [format {%.2f %.2f} [expr {$lx / 1000.0}] [expr {$ly / 1000.0}]], moved\
        [format %.2f [expr {(abs($lx - $x) + abs($ly - $y)) / 1000.0}]] um by the legalizer"
}

# Read the constraints again, so that their exceptions name the new cells too
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_LAYER_RC)

# Pad the patched ends that miss the hold margin, one buffer before the
# register pin in each round
set endpoints {}
foreach inst $new_insts {
    if {[[$inst getMaster] isSequential]} {
        lappend endpoints [$inst findITerm D] [$inst findITerm SI]
    }
}
foreach change $eco_changed {
    lappend endpoints [[find_inst [lindex $change 0]] findITerm D]
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_master [$db findMaster $::env(HOLD_BUF_CELL)]
set hold_buffers 0
proc hold_slack {iterm} {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property $path slack]
}
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set padded 0
    foreach iterm $endpoints {
        set slack [hold_slack $iterm]
        if {$slack eq "" || $slack >= $hold_margin} {
            continue
        }
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $pin_name] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
        set net [$iterm getNet]
        set buffer [[driver_of $net] getInst]
        touch $net
        touch [[$buffer findITerm A] getNet]
        lappend new_insts $buffer
        dict set new_names [$buffer getName] 1
        dict set positions [$buffer getName] [$buffer getLocation]
        incr hold_buffers
        incr padded
        say "hold: round $round, [plain_name $pin_name] at [format %.1f $slack] ps, buffer [plain_name [$buffer getName]] added"
    }
    if {$padded == 0} {
        break
    }
    legalize_patch
}
say "hold: $hold_buffers buffers added on patched nets"

# Report the patched paths at both corners
estimate_parasitics -placement
set endpoint_pins {}
foreach iterm $endpoints {
    lappend endpoint_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
foreach corner {slow fast} {
    foreach {delay label} {max setup min hold} {
        report_checks -corner $corner -path_delay $delay -to $endpoint_pins -group_path_count 5 -digits 1 \
            -fields {fanout cap slew} > $::env(ECO_REPORT_DIR)/eco_${label}_${corner}.rpt
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -to $endpoint_pins] 0]
        say "timing: worst $label slack at the $corner corner over the patched endpoints\
            [format %.1f [get_property $path slack]] ps, to [get_full_name [get_property $path endpoint]]"
    }
}

# Route the touched nets again
set rerouted 0
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
say "route: wires of $rerouted touched nets removed"
global_route -end_incremental
set route_args {}
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $option $::env($variable)
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set handle [open $::env(ECO_REPORT_DIR)/eco_cells.txt w]
foreach inst $new_insts {
    puts $handle "[plain_name [$inst getName]] [[$inst getMaster] getName]"
}
close $handle
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
say "done: [llength $new_insts] cells added, [llength $removed] removed, $rerouted nets rerouted"
close $log
