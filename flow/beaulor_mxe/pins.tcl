# Top pins

set height $::env(TOP_TILE_HEIGHT)
set pitch_y $::env(TOP_TILE_PITCH_Y)
set rows_y $::env(TOP_ROWS_Y)
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1

proc bus_pins {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc word_pins {bus first last} {
    set names {}
    for {set bit [expr {32 * $first}]} {$bit < 32 * ($last + 1)} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc west_group {names low high} {
    set_io_pin_constraint -group -order -pin_names $names -region left:[format %.3f $low]-[format %.3f $high]
}

# Give column group g its operands and load and store words 2g and 2g + 1
# at the height of its die row. Group 3 serves the north row, which has no
# west edge of its own, so its pins close the span at the top of row 2.
set group_bits [expr {[llength [get_ports op_col*]] / 4}]
foreach group {0 1 2 3} {
    set first [expr {$group_bits * $group}]
    set names [concat \
        [lrange [bus_pins op_col*] $first [expr {$first + $group_bits - 1}]] \
        [word_pins ld_data [expr {2 * $group}] [expr {2 * $group + 1}]] \
        [word_pins st_data [expr {2 * $group}] [expr {2 * $group + 1}]]]
    set row [expr {min($group, 2)}]
    set low [expr {$rows_y + $row * $pitch_y}]
    switch $group {
        1 { set high [expr {$low + $height / 2}] }
        2 { set high [expr {$low + $height / 2}] }
        3 {
            set low [expr {$rows_y + 2 * $pitch_y + $height / 2}]
            set high [expr {$rows_y + 2 * $pitch_y + $height}]
        }
        default { set high [expr {$low + $height}] }
    }
    west_group $names $low $high
}

# Put the row operands, which every die row takes, in the upper half of row 1
set row1_y [expr {$rows_y + $pitch_y}]
west_group [bus_pins op_row*] [expr {$row1_y + $height / 2}] [expr {$row1_y + $height}]

# Bring the clock in at mid-height, with reset, command and store controls
# above it in the channel between rows 1 and 2
set middle [expr {($die_y0 + $die_y1) / 2.0}]
place_pin -pin_name clk -layer M4 -location [list $die_x0 $middle] -force_to_die_boundary
set controls [concat rst_n cmd_valid cmd_ready [bus_pins cmd_data*] st_valid [bus_pins st_addr*]]
west_group $controls [expr {$middle + 1}] [expr {$row1_y + $pitch_y - 0.5}]

# Keep the AHB-Lite port, the scan controls and the top's own chains under
# the strip
set tile_master [[ord::get_db] findMaster mxe_tile]
set chains_per_tile 0
foreach mterm [$tile_master getMTerms] {
    if {[string match {scan_in*} [$mterm getName]]} {
        incr chains_per_tile
    }
}
set tile_chains [expr {16 * $chains_per_tile}]
set strip_x1 [lindex $::env(TOP_STRIP) 2]
set south_names [concat hclk hresetn hsel hready hwrite [bus_pins htrans*] [bus_pins hsize*] [bus_pins haddr*] \
    [bus_pins hwdata*] [bus_pins hrdata*] hreadyout hresp scan_en scan_mode]
for {set chain $tile_chains} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names $south_names -region bottom:[expr {$die_x0 + 2}]-[format %.3f $strip_x1]

# Put each tile column's scan pins under that column
for {set position 0} {$position < 4} {incr position} {
    set names {}
    for {set row 0} {$row < 4} {incr row} {
        set tile [expr {4 * $row + $position}]
        for {set chain 0} {$chain < $chains_per_tile} {incr chain} {
            set index [expr {$chains_per_tile * $tile + $chain}]
            lappend names "scan_in\[$index\]" "scan_out\[$index\]"
        }
    }
    set low [expr {$::env(TOP_LOWER_ROWS_X) + $position * $::env(TOP_TILE_PITCH_X)}]
    set high [expr {$low + $::env(TOP_TILE_WIDTH)}]
    set_io_pin_constraint -group -order -pin_names $names -region bottom:[format %.3f $low]-[format %.3f $high]
}

# Use M4 and M6 on the west edge and M5 and M7 on the south edge
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Put every signal pin where the recorded abstract has it
# The placer slides each group along its edge by the loads of its pins, so a
# netlist that reads one more input moves the south group. Integration holds
# the abstract of release 1.4, whose record gives each pin's layer and box.
set record [open $::env(TOP_PIN_RECORD)]
set placed 0
foreach line [split [read $record] "\n"] {
    if {![regexp {^pin (\S+) \S+ SIGNAL layers=(\S+) shapes=1 box=([-0-9.]+),([-0-9.]+),([-0-9.]+),([-0-9.]+) } \
            $line -> name layer x0 y0 x1 y1]} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}
close $record
if {$placed != [llength [get_ports *]]} {
    error "pins: $placed of [llength [get_ports *]] ports found in $::env(TOP_PIN_RECORD)"
}
puts "pins: $placed pins placed as recorded in $::env(TOP_PIN_RECORD)"
