# Top clock distribution: root, tile trunk and strip root
#
# clk enters at mid-height on the west edge. A root buffer at the pin
# drives two branches:
#
#   tile trunk  an H-tree from the root to the centre of the tile array,
#               on to one driver between the two rows of each quadrant, and
#               one leaf buffer beside each tile's clock pin. Its drivers
#               stand at the branch points, in the channels, and its wires
#               run on M6 and M7, which the tiles leave free, at the least
#               width and twice the spacing. Wider wires, at the 0.16 um
#               that the layers' width table allows next, doubled the
#               capacitance that each driver sees and came out slower once
#               extracted; a trunk of inverters came out slower than one of
#               the strongest buffers for the same reason.
#   strip root  a buffer at the centroid of the strip's clock loads, whose
#               net the tree builder then takes (pre_cts.tcl). It drives the
#               strip's clock gates and one buffer for the registers that no
#               gate drives, so that each gated branch and the ungated
#               registers are one group, which clock_balance.tcl delays.
#
# Every object is found by query: the tiles by their master, the pins by
# name, the rows and quadrants by the pins' places. The script sets
# ::clock_trunk_leaves (leaf buffers by tile), ::clock_strip_net and
# ::clock_free_net (the ungated registers' net) and ::clock_strip_entries
# (the clock gates and the ungated driver).

set block [ord::get_db_block]

# Cells of each level. The root, centre and quadrant drivers each drive
# 180 to 500 um of wire; a leaf drives a few microns into one tile pin, so
# that the tile sees a sharp edge, which its Liberty view gives the least
# insertion delay for.
set ::trunk_cells {root BUFx24_ASAP7_75t_R centre BUFx24_ASAP7_75t_R quadrant BUFx24_ASAP7_75t_R
    leaf BUFx6f_ASAP7_75t_R strip BUFx12_ASAP7_75t_R free BUFx12_ASAP7_75t_R}
# Distance of a leaf buffer from its tile's clock pin, in microns, which
# keeps it clear of the rows' halo round the tile
set leaf_offset 2.5

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc trunk_master {level} {
    set name [dict get $::trunk_cells $level]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "clock trunk: no cell $name for the $level level"
    }
    return $master
}

# Make a cell of one level at a place, on a new output net
proc trunk_buffer {name level x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [trunk_master $level] $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

proc trunk_input {inst net} {
    [$inst findITerm A] connect $net
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# The clock port and its net
set clk_bterm [$block findBTerm clk]
if {$clk_bterm eq "NULL" || [$clk_bterm getNet] eq "NULL"} {
    error "clock trunk: no clk port"
}
set clk_net [$clk_bterm getNet]
set port_box [$clk_bterm getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Tile clock pins, grouped in rows by height and ordered by x in each row
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] ne $clk_net} {
            error "clock trunk: [$inst getName] has no clk pin on the clock port's net"
        }
        set box [$iterm getBBox]
        lappend tiles [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
if {[llength $tiles] != 16} {
    error "clock trunk: found [llength $tiles] tiles, expected 16"
}
set rows {}
foreach tile [lsort -real -index 2 $tiles] {
    set y [lindex $tile 2]
    if {[llength $rows] && abs([lindex $rows end 0 2] - $y) < 1.0} {
        lset rows end [concat [lindex $rows end] [list $tile]]
    } else {
        lappend rows [list $tile]
    }
}
if {[llength $rows] != 4 || [lsort -unique [lmap row $rows {llength $row}]] ne "4"} {
    error "clock trunk: the tile pins do not form four rows of four"
}
set rows [lmap row $rows {lsort -real -index 1 $row}]

# Root at the port: its input is the port's net, which keeps only it
set core [$block getCoreArea]
set root [trunk_buffer clk_root root [expr {[um [$core xMin]] + 0.5}] $port_y]
set root_net [[$root findITerm Y] getNet]
set port_loads {}
foreach iterm [$clk_net getITerms] {
    lappend port_loads $iterm
}
foreach iterm $port_loads {
    $iterm disconnect
}
trunk_input $root $clk_net

# Leaves west of each tile pin, and quadrant drivers between the two rows
# of each quadrant
set ::clock_trunk_leaves {}
set quadrants {}
foreach {low high} {0 1 2 3} {
    foreach {first last} {0 1 2 3} {
        set leaves {}
        foreach r [list $low $high] {
            foreach c [list $first $last] {
                lassign [lindex $rows $r $c] tile x y
                set leaf [trunk_buffer clk_leaf_r${r}_c${c} leaf [expr {$x - $leaf_offset}] $y]
                [$tile findITerm clk] disconnect
                [$tile findITerm clk] connect [[$leaf findITerm Y] getNet]
                dict set ::clock_trunk_leaves [$tile getName] $leaf
                lappend leaves [list $leaf [expr {$x - $leaf_offset}] $y]
            }
        }
        lassign [centroid [lmap leaf $leaves {lrange $leaf 1 2}]] qx qy
        set quadrant [trunk_buffer clk_quadrant_r${low}${high}_c${first}${last} quadrant $qx $qy]
        foreach leaf $leaves {
            trunk_input [lindex $leaf 0] [[$quadrant findITerm Y] getNet]
        }
        lappend quadrants [list $quadrant $qx $qy]
    }
}
# Centre driver among the quadrant drivers
lassign [centroid [lmap quadrant $quadrants {lrange $quadrant 1 2}]] cx cy
set centre [trunk_buffer clk_centre centre $cx $cy]
foreach quadrant $quadrants {
    trunk_input [lindex $quadrant 0] [[$centre findITerm Y] getNet]
}
trunk_input $centre $root_net

# Strip root at the centroid of the strip's clock loads
set strip_points {}
foreach iterm $port_loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend strip_points [list [um $x] [um $y]]
}
lassign [centroid $strip_points] sx sy
set strip [trunk_buffer clk_strip strip $sx $sy]
trunk_input $strip $root_net
set ::clock_strip_net [[$strip findITerm Y] getNet]
set free_points {}
foreach iterm $port_loads {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend free_points [list [um $x] [um $y]]
    }
}
lassign [centroid $free_points] fx fy
set free [trunk_buffer clk_strip_free free $fx $fy]
trunk_input $free $::clock_strip_net
set ::clock_free_net [[$free findITerm Y] getNet]
set ::clock_strip_entries [list $free]
foreach iterm $port_loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        $iterm connect $::clock_strip_net
        lappend ::clock_strip_entries [$iterm getInst]
    } else {
        $iterm connect $::clock_free_net
    }
}

# Wires of the trunk: M6 and M7 at twice the spacing, which halves the
# coupling to neighbours
create_ndr -name clock_trunk -spacing {M6:M7 0.064}
set trunk_nets [list [$root_net getName] [[[$centre findITerm Y] getNet] getName]]
foreach quadrant $quadrants {
    lappend trunk_nets [[[[lindex $quadrant 0] findITerm Y] getNet] getName]
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

puts [format "clock trunk: root at (%.1f, %.1f), centre at (%.1f, %.1f), %d quadrant drivers, %d leaves" \
    $port_x $port_y $cx $cy [llength $quadrants] [dict size $::clock_trunk_leaves]]
foreach quadrant $quadrants {
    puts [format "clock trunk: %s at (%.1f, %.1f)" [[lindex $quadrant 0] getName] {*}[lrange $quadrant 1 2]]
}
puts [format "clock trunk: strip root at (%.1f, %.1f) drives %d clock gates and the ungated driver at (%.1f, %.1f) with %d registers" \
    $sx $sy [expr {[llength $strip_points] - [llength $free_points]}] $fx $fy [llength $free_points]]
