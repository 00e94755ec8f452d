# Hold buffer picture

# Read the kit's views, the tile's abstract and the routed top
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# Highlight each hold buffer in the colour of its endpoint class. The
# highlight groups are the viewer's eight fixed colours.
set groups {
    queue_skid {0 green}
    queue_head {1 yellow}
    queue_both {2 cyan}
    staging {3 magenta}
    tile {4 red}
    scan {5 {dark green}}
    collect {6 {dark magenta}}
    other {7 blue}
}
set counts {}
set handle [open $::env(HOLD_CLASSES)]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] name master class
    if {![dict exists $groups $class]} {
        set class other
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "image: no cell $name in $::env(DEF)"
    }
    gui::highlight_inst $name [lindex [dict get $groups $class] 0]
    dict incr counts $class
}
close $handle
if {![dict size $counts]} {
    error "image: no hold buffer listed in $::env(HOLD_CLASSES)"
}
foreach {class entry} $groups {
    lassign $entry group colour
    if {[dict exists $counts $class]} {
        puts [format "image: %-11s %5d buffers in %s" $class [dict get $counts $class] $colour]
    }
}

# Hide the wires and the supply mesh, so that the cells and the highlight show
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set area [list 0 0 $width [ord::dbu_to_microns [$die dy]]]
save_image -area $area -resolution [expr {$width / $::env(IMAGE_PIXELS)}] -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
    $::env(IMAGE)
puts "image: $::env(IMAGE) written, [tcl::mathop::+ {*}[dict values $counts]] hold buffers highlighted"
