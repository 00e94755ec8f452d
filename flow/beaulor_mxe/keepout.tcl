# Monitor keep-out

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $::env(TOP_KEEPOUT) x0 y0 x1 y1

# Keep cells out, taps and fill included
create_blockage -region [list $x0 $y0 $x1 $y1]

# Shorten the rows that reach into the keep-out, so that no tap, end cap or
# filler can be put there
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [ord::dbu_to_microns [$box yMin]]
    set row_y1 [ord::dbu_to_microns [$box yMax]]
    set row_x0 [ord::dbu_to_microns [$box xMin]]
    set row_x1 [ord::dbu_to_microns [$box xMax]]
    if {$row_y1 <= $y0 || $row_y0 >= $y1 || $row_x1 <= $x0} {
        continue
    }
    set site [$row getSite]
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set sites [expr {int(floor(($x0 - $row_x0) / $site_width + 1e-6))}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

# Block M1 to M7 for signal and clock wires
# The M8 and M9 supply straps may cross the keep-out.
set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}
puts "keep-out: ($x0, $y0) to ($x1, $y1) blocked for cells and for M1 to M7"
