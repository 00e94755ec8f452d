# Top clock trees
#
# The tile trunk and the strip's root are built by clock_trunk.tcl. The
# tree builder then builds the strip's tree below its root, and the hclk
# tree, and clock_balance.tcl delays the strip's root until the strip's
# registers meet the tiles' registers (pin arrival plus the insertion delay
# of the tile's Liberty view).
set flow_dir [file dirname [info script]]

# Estimate clock wires on M5, where the strip's tree runs, in place of the
# platform's average of all layers
set_wire_rc -clock -layer M5

source [file join $flow_dir clock_trunk.tcl]
source [file join $flow_dir strip_join.tcl]
detailed_placement

# Nets for the tree builder: the strip's root net, the ungated registers'
# net, the net behind each clock gate, and the hclk port's net
set strip_nets [list $::clock_strip_net $::clock_free_net]
foreach iterm [$::clock_strip_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend strip_nets [[$inst findITerm GCLK] getNet]
    }
}
set hclk_net [[[ord::get_db_block] findBTerm hclk] getNet]
set tree_nets [lmap net [concat $strip_nets [list $hclk_net]] {$net getName}]
puts "clock trees: building [llength $tree_nets] nets ([expr {[llength $strip_nets] - 2}] behind clock gates)"

# Give the queue's gates whose enables come from the command port the SLVT
# clock gate, whose enable setup time at SS is 36 ps against 59 ps in RVT
foreach name {u_queue.u_head_operand_gate.u_cell u_queue.u_skid_operand_gate.u_cell
              u_queue.u_head_load_gate.u_cell u_queue.u_skid_load_gate.u_cell
              u_queue.u_head_cmd_gate.u_cell u_queue.u_skid_cmd_gate.u_cell} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "pre_cts: no clock gate $name"
    }
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
}

clock_tree_synthesis {*}$::env(LAYOUT_CTS_OPTIONS) -clk_nets [get_nets $tree_nets] \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
source [file join $flow_dir strip_join.tcl]
source [file join $flow_dir clock_plan.tcl]
source [file join $flow_dir clock_balance.tcl]
source [file join $flow_dir strip_join.tcl]
detailed_placement

# Keep the trunk, the strip's root and the balance delays as built: the
# repairs that follow would otherwise copy, move or resize them
set kept [concat [get_cells {clk_root clk_centre clk_quadrant_* clk_leaf_* clk_strip clk_strip_free clk_strip_delay_* clk_group_delay_*}] [get_cells [lmap inst $::clock_strip_entries {pin_pattern [$inst getName]}]]]
set_dont_touch $kept
set_dont_touch [get_nets -of_objects [get_pins -of_objects $kept -filter "direction == output"]]
puts "clock trees: [llength $kept] cells of the trunk, the strip's root and the balance kept as built"
