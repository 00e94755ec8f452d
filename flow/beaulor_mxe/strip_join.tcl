# Strip group before legalization

# Fit the strip group to where repair has put its buffers. Repair gives a
# new buffer the group of the cell that it splits, even far out over the
# array, and the legalizer would pull such a buffer hundreds of microns back
# into the strip. It also keeps cells of no group out of the strip.
set block [ord::get_db_block]
set group [$block findGroup strip_cells]
set box [lindex [[$group getRegion] getBoundaries] 0]
set joined 0
set released 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
    set member [expr {[$inst getGroup] ne "NULL"}]
    if {$inside && !$member} {
        $group addInst $inst
        incr joined
    } elseif {!$inside && $member} {
        $group removeInst $inst
        incr released
    }
}
puts "strip: $joined cells joined the strip group, $released outside it released"
