# Flat timing across the tiles and the top

source [file join [file dirname [info script]] asap7_libs.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {($::env(FLAT_TILE_SPEF) eq "") != ($::env(FLAT_TOP_SPEF) eq "")} {
    puts "flat_timing: parasitics need the tile's SPEF and the top's"
    puts "FAIL flat_timing $mode $corner"
    exit 1
}
foreach file [concat $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF)] {
    if {![file isfile $file]} {
        puts "flat_timing: no file $file"
        puts "FAIL flat_timing $mode $corner"
        exit 1
    }
}

# Read one corner and link the top with the tile netlists
foreach lib [asap7_libs $corner] {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design beaulor_mxe
set tiles [get_cells -filter "ref_name == mxe_tile" *]
puts "flat_timing: [llength $tiles] tiles linked from their netlist"
if {[llength $tiles] != 16} {
    puts "FAIL flat_timing $mode $corner: expected 16 tiles"
    exit 1
}

# Read parasitics, one tile file for every instance, before the constraints,
# as sign-off does: the port budgets pick their reference register from the
# clock arrivals when the constraints are read, and without wires those
# arrivals are not the layout's
if {$::env(FLAT_TILE_SPEF) ne ""} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
    }
    read_spef $::env(FLAT_TOP_SPEF)
    set wires "extracted parasitics"
} else {
    set wires "no parasitics, wires ideal"
}

# Read the sign-off constraints of the mode
# Clocks are propagated only when the netlists hold their trees, and the
# port budgets then follow the mean arrival of the tree.
set ::clock_tree_built $::env(FLAT_PROPAGATED)
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

puts "flat_timing: $mode mode at $corner, $wires, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Report the check of the corner
if {$corner eq "FF"} {
    set delay min
    set kind hold
} else {
    set delay max
    set kind setup
}
report_checks -path_delay $delay -group_path_count 3 -format end
report_checks -path_delay $delay -digits 1
set worst [sta::worst_slack_cmd $delay]
set total [sta::total_negative_slack_cmd $delay]
puts [format "figure: flat_%s_%s_%s_wns_ps %.1f" $kind $mode $corner [sta::time_sta_ui $worst]]
puts [format "figure: flat_%s_%s_%s_tns_ps %.1f" $kind $mode $corner [sta::time_sta_ui $total]]

# Judge the paths between registers, those across the tile boundary among
# them. Port paths count from the mean clock arrival at the registers on
# port paths, which the flat netlist takes over its tiles' registers as
# well. Their budgets are held by sign-off on the hierarchical view, which
# the macro's Liberty also gives, so here they are reported only.
# The query returns the worst path of each path group (each clock, and
# paths under a bound of their own), so the worst is taken over all of them.
set registers [all_registers -edge_triggered]
set paths [find_timing_paths -path_delay $delay -from $registers -to $registers -group_path_count 1]
if {![llength $paths]} {
    puts "FAIL flat_timing $mode $corner: no path between registers found"
    exit 1
}
set register_worst ""
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
        puts "FAIL flat_timing $mode $corner: a path between registers has no slack"
        exit 1
    }
    if {$register_worst eq "" || $slack < $register_worst} {
        set register_worst $slack
        set register_path $path
    }
}
puts [format "flat_timing: %d path groups between registers, worst %.1f ps to %s" [llength $paths] \
    $register_worst [get_full_name [get_property $register_path endpoint]]]
report_checks -path_delay $delay -from $registers -to $registers -group_path_count 1 -format end
report_checks -path_delay $delay -from $registers -to $registers -digits 1
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    if {[llength [get_ports -quiet $name]] && ![catch {mean_clock_arrival $name} mean]} {
        puts [format "flat_timing: %s port budgets count from a mean arrival of %.1f ps here" $name \
            $mean]
    }
}
puts [format "figure: flat_%s_%s_%s_register_wns_ps %.1f" $kind $mode $corner $register_worst]
if {$register_worst < 0} {
    puts "FAIL flat_timing $mode $corner: $kind slack between registers below zero ($wires)"
    exit 1
}
if {$worst < 0} {
    puts "flat_timing: port paths miss by up to [format %.1f [sta::time_sta_ui $worst]] ps against the flat mean arrival"
}
puts "PASS flat_timing $mode $corner: $kind met between registers ($wires)"
