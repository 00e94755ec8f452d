# Clock trim on the extracted top
#
# The clock tree stage balances the strip against the tiles with the
# placement's wire estimate, which reads the trunk 20 to 40 ps slower than
# extraction. This step runs in the final stage, on the routed design with
# extracted parasitics, and only swaps the Vt flavour of cells that the
# clock tree stage placed (trunk drivers, leaves and balance delays), which
# changes no wire:
#
#   1. each quadrant driver, then each leaf, of a tile whose clock pin is
#      late is made faster until it meets the earliest tile;
#   2. the delays in front of the strip's root, then those in front of each
#      group's entry, are made faster until the group's mean register
#      arrival meets the tiles' registers (pin arrival plus the insertion
#      delay of the tile's view), less the group's offset in clock_plan.tcl;
#      a group still late then has its whole subtree made faster, all its
#      buffers together, so that it stays balanced inside.
#
# Arrivals are late ones at the slow corner. A swap is kept only if it
# brings the figure nearer its target without passing it by more than the
# tolerance, and leaves the worst setup and hold slack of every corner at
# least where they were or at 0 and the recovery's hold margin.
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_plan.tcl]
set block [ord::get_db_block]
set ::trim_tolerance 2.0

proc trim_pattern {name} {
    string map {[ \\[ ] \\]} $name
}

proc trim_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF"} {
        error "clock trim: no arrival at [get_full_name $pin]"
    }
    return $value
}

proc trim_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The next faster flavour of a cell's master, or "" at the fastest
proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
        return ""
    }
    set at [lsearch -exact $::clock_trim_flavours $flavour]
    if {$at < 0 || $at == [llength $::clock_trim_flavours] - 1} {
        return ""
    }
    set master [[ord::get_db] findMaster $stem[lindex $::clock_trim_flavours [expr {$at + 1}]]]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

# Worst setup and hold slack over the corners, in ps
proc trim_slacks {} {
    set setup 1e30
    set hold 1e30
    foreach scene [sta::scenes] {
        set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
        set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    list $setup $hold
}
lassign [trim_slacks] start_setup start_hold
set ::trim_setup_floor [expr {min($start_setup, 0.0)}]
set ::trim_hold_floor [expr {min($start_hold, $::env(VT_RECOVERY_HOLD_MARGIN))}]
puts [format "clock trim: worst setup %.1f ps, hold %.1f ps before; kept at least %.1f and %.1f ps" \
    $start_setup $start_hold $::trim_setup_floor $::trim_hold_floor]
proc trim_slacks_held {} {
    lassign [trim_slacks] setup hold
    expr {$setup >= $::trim_setup_floor && $hold >= $::trim_hold_floor}
}

# Swap the master of a cell that the clock tree stage keeps from repairs
proc swap_kept {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

# Make cells faster, one flavour step at a time, while the figure that
# measure returns stays above target; undo a step that passes the target by
# more than the tolerance. Returns the number of steps kept.
proc trim_cells {cells measure target} {
    set kept 0
    foreach inst $cells {
        while {1} {
            set now [{*}$measure]
            if {$now <= $target + $::trim_tolerance} {
                return $kept
            }
            set master [faster_master $inst]
            if {$master eq ""} {
                break
            }
            set old [$inst getMaster]
            swap_kept $inst $master
            set after [{*}$measure]
            if {($after < $target - $::trim_tolerance && ($target - $after) > ($now - $target)) || ![trim_slacks_held]} {
                swap_kept $inst $old
                return $kept
            }
            incr kept
        }
    }
    return $kept
}

# Tiles and their leaves and quadrant drivers
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [trim_pattern [$inst getName]]/clk]
        set leaf [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        set quadrant [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        dict set tiles [$inst getName] [dict create pin $pin leaf $leaf quadrant $quadrant]
    }
}
proc tile_arrivals {} {
    lmap name [dict keys $::trim_tiles] {trim_arrival [dict get $::trim_tiles $name pin]}
}
set ::trim_tiles $tiles
set before [tile_arrivals]
set earliest [tcl::mathfunc::min {*}$before]
puts [format "clock trim: tile pins %.1f to %.1f ps before" $earliest [tcl::mathfunc::max {*}$before]]

# Quadrant drivers: by the earliest tile of their quadrant
set steps 0
set quadrants {}
dict for {name tile} $tiles {
    dict lappend quadrants [[dict get $tile quadrant] getName] [dict get $tile pin]
}
dict for {quadrant pins} $quadrants {
    set measure [list apply {{pins} {tcl::mathfunc::min {*}[lmap pin $pins {trim_arrival $pin}]}} $pins]
    incr steps [trim_cells [list [$block findInst $quadrant]] $measure $earliest]
}
# Leaves: each tile
dict for {name tile} $tiles {
    set measure [list trim_arrival [dict get $tile pin]]
    incr steps [trim_cells [list [dict get $tile leaf]] $measure $earliest]
}
set after [tile_arrivals]
puts [format "clock trim: tile pins %.1f to %.1f ps after %d steps" [tcl::mathfunc::min {*}$after] \
    [tcl::mathfunc::max {*}$after] $steps]

# Strip target: the tiles' registers
set record [open $::env(TOP_VIEWS)/mxe_tile_latency.txt]
set insertion ""
foreach line [split [read $record] "\n"] {
    if {[lindex $line 0] eq "SS"} {
        set insertion [lindex $line 2]
    }
}
close $record
if {$insertion eq ""} {
    error "clock trim: no SS line in $::env(TOP_VIEWS)/mxe_tile_latency.txt"
}
set target [expr {[trim_mean $after] + $insertion}]
puts [format "clock trim: tile registers %.1f ps mean" $target]

# Strip groups: each clock gate and the ungated registers' driver, with the
# chain of balance delays in front of it
proc trim_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[trim_registers [$output getNet]]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend found [get_pins [trim_pattern [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
    return $found
}
proc chain_before {inst pin_name} {
    set chain {}
    set net [[$inst findITerm $pin_name] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match clk_*_delay_* [$driver getName]]} {
            return $chain
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
}
set groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set output GCLK
        set input CLK
    } elseif {[$inst getName] eq "clk_strip_free"} {
        set output Y
        set input A
    } else {
        continue
    }
    set early 0.0
    foreach {pattern offset} $::clock_balance_early {
        if {[string match $pattern [$inst getName]]} {
            set early $offset
        }
    }
    set pins [trim_registers [[$inst findITerm $output] getNet]]
    dict set groups [$inst getName] [dict create pins $pins early $early chain [chain_before $inst $input]]
}
proc group_mean {pins} {
    trim_mean [lmap pin $pins {trim_arrival $pin}]
}
proc group_excess {entry} {
    upvar #0 trim_groups groups trim_target target
    expr {[group_mean [dict get $groups $entry pins]] - ($target - [dict get $groups $entry early])}
}
set ::trim_groups $groups
set ::trim_target $target
proc report_trim {title} {
    foreach entry [dict keys $::trim_groups] {
        puts [format "clock trim: %s %-48s %+6.1f ps from its target" $title $entry [group_excess $entry]]
    }
}
report_trim before

# Common delays: until the group that is least late meets its target
set common [chain_before [$block findInst clk_strip] A]
set least_measure [list apply {{} {tcl::mathfunc::min {*}[lmap entry [dict keys $::trim_groups] {group_excess $entry}]}}]
set common_steps [trim_cells $common $least_measure 0.0]
# Each group's own delays
set group_steps 0
foreach entry [dict keys $groups] {
    incr group_steps [trim_cells [dict get $groups $entry chain] [list group_excess $entry] 0.0]
}
# Subtrees of groups still late: every buffer of the group at once
proc subtree_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend found $inst {*}[subtree_cells [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
# Cells of a subtree by level below its root net
proc subtree_levels {net} {
    set levels {}
    set nets [list $net]
    while {[llength $nets]} {
        set level {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend level $inst
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $level]} {
            lappend levels $level
        }
        set nets $next
    }
    return $levels
}
# Groups still late: one level of the subtree at a time, from the top, all
# cells of the level together
set subtree_steps 0
foreach entry [dict keys $groups] {
    set inst [$block findInst $entry]
    set root_net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    foreach level [subtree_levels $root_net] {
        while {[group_excess $entry] > $::trim_tolerance} {
            set now [group_excess $entry]
            set swapped {}
            foreach cell $level {
                set master [faster_master $cell]
                if {$master ne ""} {
                    lappend swapped $cell [$cell getMaster]
                    swap_kept $cell $master
                }
            }
            if {![llength $swapped]} {
                break
            }
            set after [group_excess $entry]
            if {($after < -$::trim_tolerance && -$after > $now) || ![trim_slacks_held]} {
                foreach {cell master} $swapped {
                    swap_kept $cell $master
                }
                break
            }
            incr subtree_steps [expr {[llength $swapped] / 2}]
        }
    }
}
report_trim after
puts "clock trim: $subtree_steps cells of late groups' subtrees made faster"
lassign [trim_slacks] end_setup end_hold
puts [format "clock trim: worst setup %.1f ps, hold %.1f ps after" $end_setup $end_hold]
puts "clock trim: $common_steps steps on the strip's root delays, $group_steps on the groups' delays"
