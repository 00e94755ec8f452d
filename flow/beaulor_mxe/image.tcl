# Top layout picture

# Read the kit's views, the tile's abstract and the routed top
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# Draw about 600 pixels across: resolution is microns per pixel
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
# Hide the M8 and M9 supply mesh, which would cover everything below it
save_image -resolution [expr {$width / 600.0}] -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} -display_option {Layers/V8 false} $::env(IMAGE)
puts "image: $::env(IMAGE) written, [format %.1f $width] um across"
