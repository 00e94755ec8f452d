# Tile placement

set block [ord::get_db_block]
set pitch_x $::env(TOP_TILE_PITCH_X)
set pitch_y $::env(TOP_TILE_PITCH_Y)

# Stop on a tile view whose size differs from the outline's
set master [[ord::get_db] findMaster mxe_tile]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {abs($width - $::env(TOP_TILE_WIDTH)) > 0.001 || abs($height - $::env(TOP_TILE_HEIGHT)) > 0.001} {
    error "tiles: the view is $width x $height um, the outline was planned for\
        $::env(TOP_TILE_WIDTH) x $::env(TOP_TILE_HEIGHT) um; run make top-plan"
}

# Place tile k of die row m in R0, the lower three rows east of the strip
# and the north row one channel from the west edge
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxe_tile"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {g_row\[(\d+)\]\.g_tile\[(\d+)\]\.u_tile$} [string map {\\ {}} $name] -> row position]} {
        error "tiles: no die row and position in $name"
    }
    if {$row == 3} {
        set x [expr {$::env(TOP_NORTH_ROW_X) + $position * $pitch_x}]
    } else {
        set x [expr {$::env(TOP_LOWER_ROWS_X) + $position * $pitch_x}]
    }
    set y [expr {$::env(TOP_ROWS_Y) + $row * $pitch_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 16} {
    error "tiles: $placed tiles found, 16 expected"
}
puts "tiles: $placed tiles placed"
