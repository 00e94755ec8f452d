# Tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_top / 2.0}]

proc bus_pins {name} {
    lsort -dictionary [lmap port [get_ports $name] { get_full_name $port }]
}

# Place the clock at the middle of the west edge
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary

# Group command and operand inputs below the clock
set command_pins {}
foreach name {in_mac in_acc in_shift* in_complex in_zero in_load in_load_dir in_load_sel* in_load_cols* in_store in_store_acc in_store_dir in_store_sel*} {
    lappend command_pins {*}[bus_pins $name]
}
set data_low [expr {$middle * 0.25}]
set_io_pin_constraint -group -order -pin_names $command_pins -region left:1-[expr {$data_low - 0.5}]
set_io_pin_constraint -group -order -pin_names [bus_pins in_data*] -region left:$data_low-[expr {$middle - 0.5}]

# Group the store outputs above the clock
set_io_pin_constraint -group -order -pin_names [concat [bus_pins out_data*] out_saturated] \
    -region left:[expr {$middle + 0.5}]-[expr {$die_top - 1}]

# Keep reset and scan on the south edge
set_io_pin_constraint -group -order -pin_names [concat rst_n scan_en [bus_pins scan_in*] [bus_pins scan_out*]] \
    -region bottom:*

place_pins -hor_layers M4 -ver_layers M5
