# Picture of the patched region

# Read the kit's views, the tile's abstract and the patched top
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# Highlight the cells of the change
set handle [open $::env(ECO_CELLS)]
set names {}
foreach line [split [string trim [read $handle]] \n] {
    lappend names [lindex $line 0]
}
close $handle
set x0 {}
foreach name $names {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "image: no cell $name"
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    gui::highlight_inst [$inst getName] 0
}

# Highlight the nets that the change routed again
if {[info exists ::env(ECO_NETS)]} {
    set handle [open $::env(ECO_NETS)]
    foreach name [split [string trim [read $handle]] \n] {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match *_tie_lo $name]} {
            gui::highlight_net [$net getName] 1
        }
    }
    close $handle
}

# Draw the region around them, with 5 um to spare
set margin [ord::microns_to_dbu 5]
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
    [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
set width [expr {[lindex $area 2] - [lindex $area 0]}]
# Hide the wires, so that the cells and the highlight show
save_image -area $area -resolution [expr {$width / 500.0}] -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
    $::env(IMAGE)
puts "image: $::env(IMAGE) written, [llength $names] cells highlighted in [format {%.1f x %.1f} $width \
    [expr {[lindex $area 3] - [lindex $area 1]}]] um"
