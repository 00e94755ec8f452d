# Spare cell picture

# Read the kit's views, the tile's abstract at the top, and the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(TILE_LEF)]} {
    read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Highlight the spare flops and the spare gates and ties in two colours
set flops 0
set others 0
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} {
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        gui::highlight_inst [$inst getName] 1
        incr flops
    } else {
        gui::highlight_inst [$inst getName] 0
        incr others
    }
}
if {$flops + $others == 0} {
    error "image: the layout has no spare cells"
}

# Hide the wires and fill, so that the cells and the highlight show
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set area [list 0 0 $width [ord::dbu_to_microns [$die dy]]]
save_image -area $area -resolution [expr {$width / $::env(IMAGE_PIXELS)}] -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
    $::env(IMAGE)
puts "image: $::env(IMAGE) written, $flops spare flops and $others spare gates and ties highlighted"
