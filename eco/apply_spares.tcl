# Metal-only change on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
source $::env(ECO_LAYER_RC)
read_sdc $::env(ECO_SDC)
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
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [db_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the base layout"
    }
    return $inst
}

# Record every net whose pins change, so that its wires are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] $net
    }
}

# Count the base cells, fill included, to compare at the end
set base_count [llength [$block getInsts]]
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
say "base: $base_count instances, fill included"

# Open the incremental global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Find or create a net of the patch
set created 0
proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [db_name $name]]
    }
    if {$net eq "NULL"} {
        if {![string match eco_net_* $name]} {
            error "eco: no net $name in the base layout"
        }
        set net [odb::dbNet_create $::block $name]
        incr ::created
    }
    return $net
}

# Move one pin to a net; dont_touch is lifted for the edit and set again
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
        touch $old
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
    touch $net
    return $old
}

# Connect the spares
set used 0
set ties_cut 0
foreach entry $eco_spares {
    lassign $entry spare kind label pins
    if {![string match spare_g* $spare]} {
        error "eco: $spare is not a spare cell"
    }
    set inst [find_inst $spare]
    foreach {pin name} $pins {
        set old [reconnect $inst $pin [patch_net $name]]
        if {$old ne "NULL" && [string match *_tie_lo [$old getName]]} {
            incr ties_cut
        }
    }
    incr used
    say "spare: [plain_name $spare] ($kind) takes $label: $pins"
}

# Check that no used spare keeps a tie or an open input
foreach entry $eco_spares {
    lassign $entry spare kind label pins
    set inst [find_inst $spare]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {SE SI CLK}} {
            continue
        }
        if {$net eq "NULL"} {
            error "eco: [plain_name $spare]/$pin is left open"
        }
        if {[string match *_tie_lo [$net getName]]} {
            error "eco: [plain_name $spare]/$pin is still tied low"
        }
    }
}

# Replace the D inputs of the changed registers
foreach entry $eco_changed {
    lassign $entry register name
    set old [reconnect [find_inst $register] D [patch_net $name]]
    say "changed: [plain_name $register] D from [$old getName] to $name"
}

# Move spare flops to their register's clock
foreach entry $eco_clock_moves {
    lassign $entry spare old_name new_name
    set inst [find_inst $spare]
    set old [[$inst findITerm CLK] getNet]
    if {[$old getName] ne $old_name} {
        error "eco: $spare is clocked by [$old getName], not $old_name"
    }
    reconnect $inst CLK [patch_net $new_name]
    say "clock: [plain_name $spare] from $old_name to $new_name"
}

# No base cell is added, removed, moved or resized
if {[llength [$block getInsts]] != $base_count} {
    error "eco: the patch changed the number of cells"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $base_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco: [plain_name $name] changed master or place"
    }
}
say "cells: $used spares used, $ties_cut tie connections cut, $created nets created, no cell added, removed or moved"

# Route the touched nets again
set rerouted 0
set handle [open $::env(ECO_REPORT_DIR)/eco_nets.txt w]
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $handle [plain_name $name]
    incr rerouted
}
close $handle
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

# Check antennas; a diode would be a new cell, so a violation stops the change
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log]
say "antenna: $antenna_nets nets violate"
if {$antenna_nets > 0} {
    error "eco: antenna violations after the reroute"
}

# Connect the supplies and save
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
say "done: $used spares used, 0 cells added, 0 removed, $rerouted nets rerouted"
close $log
