# Spare cells

# Each group holds the mix below, RVT, with every input tied low by the
# group's TIELO and every output open. Gates and ties are dont_touch. The
# flop is not, because a dont_touch flop stops the tree builder. It takes the
# clock leaf of the nearest register, behind that register's clock gate, so
# that the root's tree and its latency stay as they were, and it joins a scan
# chain when the chains are stitched after this. Channel groups have no flop, because the top has no
# register there and a flop would pull the strip's ungated tree over the
# array. Positions are in microns, and detailed placement legalizes them.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

set spare_mix {
    sdfh  SDFHx1_ASAP7_75t_R 1
    buf   BUFx2_ASAP7_75t_R  1
    inv   INVx1_ASAP7_75t_R  4
    and3  AND3x1_ASAP7_75t_R 1
    or3   OR3x1_ASAP7_75t_R  1
    ao22  AO22x1_ASAP7_75t_R 1
    oa22  OA22x2_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 1
    nor2  NOR2x1_ASAP7_75t_R 1
}
set spare_ties {tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}

proc spare_um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc spare_center {inst} {
    set box [$inst getBBox]
    list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace a clock pin back to its port through gates and buffers
proc spare_clock_port {iterm} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Find the level's registers with their clock ports
set spare_registers {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDFH|DFF)} [$master getName]]} {
        continue
    }
    lassign [spare_center $inst] x y
    set clock_pin [$inst findITerm CLK]
    lappend spare_registers [list [$inst getName] $x $y [spare_clock_port $clock_pin] [$clock_pin getNet]]
}
if {[llength $spare_registers] == 0} {
    utl::error FLW 40 "spare cells: the level has no registers"
}

# Place a lattice over a box
set spare_points {}
if {[info exists ::env(SPARE_LATTICE)] && $::env(SPARE_LATTICE) ne ""} {
    lassign $::env(SPARE_LATTICE) x0 y0 x1 y1 columns rows
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend spare_points [list lattice [expr {$x0 + ($column + 0.5) * $step_x}] \
                [expr {$y0 + ($row + 0.5) * $step_y}]]
        }
    }
}
# Add groups among the control registers, one at the mean of each band
if {[info exists ::env(SPARE_CONTROL)]} {
    foreach {pattern count} $::env(SPARE_CONTROL) {
        set members {}
        foreach register $spare_registers {
            if {[string match $pattern [lindex $register 0]]} {
                lappend members $register
            }
        }
        if {[llength $members] < $count} {
            utl::error FLW 41 "spare cells: [llength $members] registers match $pattern, fewer than $count"
        }
        set members [lsort -real -index 2 $members]
        for {set band 0} {$band < $count} {incr band} {
            set first [expr {$band * [llength $members] / $count}]
            set last [expr {($band + 1) * [llength $members] / $count - 1}]
            set sum_x 0.0
            set sum_y 0.0
            foreach register [lrange $members $first $last] {
                set sum_x [expr {$sum_x + [lindex $register 1]}]
                set sum_y [expr {$sum_y + [lindex $register 2]}]
            }
            set size [expr {$last - $first + 1}]
            lappend spare_points [list control [expr {$sum_x / $size}] [expr {$sum_y / $size}] \
                [lrange $members $first $last]]
        }
    }
}
# Add a group in the channel north of each block, where it is 5 um high
if {[info exists ::env(SPARE_CHANNELS)] && $::env(SPARE_CHANNELS)} {
    set blocks {}
    foreach inst [$spare_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
        }
    }
    set core [$spare_block getCoreArea]
    foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        set top [spare_um [$core yMax]]
        foreach other $blocks {
            lassign $other ox0 oy0 ox1 oy1
            if {$oy0 >= $by1 && $ox0 < $bx1 && $ox1 > $bx0 && $oy0 < $top} {
                set top $oy0
            }
        }
        if {$top - $by1 >= 5.0} {
            lappend spare_points [list channel [expr {($bx0 + $bx1) / 2}] [expr {($by1 + $top) / 2}]]
        }
    }
}
# Drop positions in the keep-out
if {[info exists ::env(SPARE_KEEPOUT)] && $::env(SPARE_KEEPOUT) ne ""} {
    lassign $::env(SPARE_KEEPOUT) kx0 ky0 kx1 ky1
    set kept {}
    foreach point $spare_points {
        lassign $point kind x y
        if {$x >= $kx0 - 2 && $x <= $kx1 + 2 && $y >= $ky0 - 2 && $y <= $ky1 + 2} {
            puts "spare cells: a $kind group at ($x, $y) lies in the keep-out and is left out"
            continue
        }
        lappend kept $point
    }
    set spare_points $kept
}
if {[llength $spare_points] == 0} {
    utl::error FLW 42 "spare cells: no group positions (set SPARE_LATTICE, SPARE_CONTROL or SPARE_CHANNELS)"
}

# Create the groups
set spare_vss [$spare_block findNet VSS]
set spare_vdd [$spare_block findNet VDD]
set spare_scan_enable [[$spare_block findBTerm scan_en] getNet]
set spare_counts [dict create]
set spare_group 0
set spare_file_rows {}
foreach point $spare_points {
    lassign $point source x y band
    set prefix [format "spare_g%02d" $spare_group]

    # Take the clock leaf of the nearest register
    set best ""
    set best_distance 1e30
    foreach register $spare_registers {
        set distance [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}]
        if {$distance < $best_distance && [lindex $register 3] ne ""} {
            set best_distance $distance
            set best [lindex $register 3]
            set clock_net [lindex $register 4]
        }
    }
    if {$source eq "control" && $best ne ""} {
        set band_clocks [lsort -unique [lmap register $band { lindex $register 3 }]]
        if {$best ni $band_clocks} {
            set best ""
            set best_distance 1e30
            foreach register $band {
                set distance [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}]
                if {$distance < $best_distance && [lindex $register 3] ne ""} {
                    set best_distance $distance
                    set best [lindex $register 3]
                    set clock_net [lindex $register 4]
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 43 "spare cells: no clocked register near ($x, $y)"
    }

    # Create the ties
    set ties [dict create]
    foreach {kind master_name} $spare_ties {
        set master [$spare_db findMaster $master_name]
        set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind]
        dict set ties $kind $inst
    }
    set low_net [odb::dbNet_create $spare_block ${prefix}_tie_lo]
    [[dict get $ties tielo] findITerm L] connect $low_net

    # Create the gates and the flop
    set cells [dict values $ties]
    foreach {kind master_name count} $spare_mix {
        set master [$spare_db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 44 "spare cells: no master $master_name"
        }
        if {$kind eq "sdfh" && $source eq "channel"} {
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$count > 1 ? "${prefix}_$kind$index" : "${prefix}_$kind"}]
            set inst [odb::dbInst_create $spare_block $master $name]
            dict incr spare_counts $kind
            if {$kind eq "sdfh"} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $spare_scan_enable
                [$inst findITerm D] connect $low_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low_net
                    }
                }
            }
            lappend cells $inst
        }
    }
    dict incr spare_counts tie 2
    $low_net setDoNotTouch 1

    # Place the group's cells side by side at the position, in two rows
    set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
    set dbu_x [expr {round($x * [$spare_block getDbUnitsPerMicron])}]
    set dbu_y [expr {round($y * [$spare_block getDbUnitsPerMicron])}]
    set offset 0
    set half [expr {([llength $cells] + 1) / 2}]
    set index 0
    foreach inst $cells {
        if {$index == $half} {
            set offset 0
        }
        set row [expr {$index < $half ? 0 : 1}]
        $inst setLocation [expr {$dbu_x + $offset}] [expr {$dbu_y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
        if {![string match *_sdfh [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        incr index
    }
    lappend spare_file_rows [format "%s %s %.2f %.2f %s %s" $prefix $source $x $y $best [$clock_net getName]]
    incr spare_group
}
global_connect

set spare_total 0
dict for {kind count} $spare_counts {
    incr spare_total $count
}
puts "spare cells: $spare_group groups, $spare_total cells ([join [lmap {k v} $spare_counts {string cat "$v $k"}] {, }])"
foreach row $spare_file_rows {
    puts "spare cells: group $row"
}
