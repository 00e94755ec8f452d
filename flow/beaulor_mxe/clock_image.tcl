# Picture of the top's clock tree over the floorplan

# Read the kit's views, the tile's abstract and the routed top
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# Highlight the nets of clk: the trunk to the tiles in one colour, the
# strip's tree in another. Signal and supply nets stay hidden.
set trunk 0
set strip 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set name [$net getName]
    if {[string match *hclk* $name]} {
        continue
    }
    if {[regexp {^clk_(root|centre|quadrant|leaf)} $name]} {
        select -type Net -name $name -highlight 0
        incr trunk
    } else {
        select -type Net -name $name -highlight 1
        incr strip
    }
}
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set hidden {Nets/Signal Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution [expr {$width / 800.0}] {*}$options $::env(IMAGE)
puts "clock image: $::env(IMAGE) written, $trunk trunk nets and $strip strip nets highlighted"
