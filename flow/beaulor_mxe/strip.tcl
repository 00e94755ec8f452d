# West strip region

# Hold every cell of the top's netlist in the strip, next to the ports, so
# that each crossing of the array is one register-to-register wire. Left
# free, the gates drift towards the tile pins and stretch the paths of the
# issue and store logic across the die. Buffers that repair adds later are
# fitted to the group by strip_join.tcl before each legalization.
set block [ord::get_db_block]
lassign $::env(TOP_STRIP) x0 y0 x1 y1
set region [odb::dbRegion_create $block strip]
odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
set group [odb::dbGroup_create $region strip_cells]

set members 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    $group addInst $inst
    incr members
}
puts "strip: $members cells held in ($x0, $y0) to ($x1, $y1)"
