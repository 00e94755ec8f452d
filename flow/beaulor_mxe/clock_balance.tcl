# Strip clock balance
#
# After the tree builder, each group of the strip's registers (one per
# clock gate, and the ungated registers) is delayed until the mean clock
# arrival of its registers at the slow corner meets the tiles' registers:
# the arrival at each tile's clock pin plus the insertion delay of the
# tile's Liberty view, as recorded with the views. A delay that every group
# needs goes once in front of the strip's root; the rest goes in front of
# each group's entry pin. Delays are chains of small buffers, added one at a
# time until the group is late, and then sized up to meet its target.
#
# Groups that capture input ports are given an earlier target
# (::clock_balance_early, in clock_plan.tcl). The final stage trims what the
# placement's wire estimate left over (clock_trim.tcl).

set block [ord::get_db_block]
set delay_cell $::clock_delay_cell

estimate_parasitics -placement

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF"} {
        error "clock balance: no arrival at [get_full_name $pin]"
    }
    return $value
}

# Register clock pins behind a net, through buffers, inverters and gates
proc register_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[register_pins [$output getNet]]
                }
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend found [pin_pattern [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# A pin's name as a get_pins pattern, with its brackets escaped
proc pin_pattern {name} {
    string map {[ \\[ ] \\]} $name
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc group_arrival {pins} {
    mean [lmap pin $pins {arrival [get_pins $pin]}]
}

# Target: the tiles' registers
set record [open $::env(TOP_VIEWS)/mxe_tile_latency.txt]
set insertion ""
foreach line [split [read $record] "\n"] {
    if {[lindex $line 0] eq "SS"} {
        set insertion [lindex $line 2]
    }
}
close $record
if {$insertion eq ""} {
    error "clock balance: no SS line in $::env(TOP_VIEWS)/mxe_tile_latency.txt"
}
set tile_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tile_arrivals [expr {[arrival [get_pins [$inst getName]/clk]] + $insertion}]
    }
}
set target [mean $tile_arrivals]
puts [format "clock balance: tile registers %.1f ps mean (pins plus %.1f ps inside), %.1f to %.1f ps" \
    $target $insertion [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals]]

# Groups: the strip's clock gates and the ungated registers' driver, which
# clock_trunk.tcl hung on the strip's root before the tree was built
set groups {}
foreach inst $::clock_strip_entries {
    set gate [string match ICG* [[$inst getMaster] getName]]
    set entry [pin_pattern [$inst getName]/[expr {$gate ? "CLK" : "A"}]]
    set pins [register_pins [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]]
    if {![llength $pins]} {
        error "clock balance: no register behind [$inst getName]"
    }
    set early 0.0
    foreach {pattern offset} $::clock_balance_early {
        if {[string match $pattern [$inst getName]]} {
            set early $offset
        }
    }
    dict set groups $entry [dict create pins $pins early $early inst $inst]
}

proc report_groups {title} {
    upvar 1 groups groups target target
    foreach entry [dict keys $groups] {
        set pins [dict get $groups $entry pins]
        set values [lmap pin $pins {arrival [get_pins $pin]}]
        puts [format "clock balance: %s %-48s %4d registers, %6.1f ps mean (%6.1f to %6.1f), %+6.1f ps from its target" \
            $title $entry [llength $pins] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[mean $values] - ($target - [dict get $groups $entry early])}]]
    }
}
report_groups before

# Add delay cells before a pin until the group's mean reaches its target,
# then size chain cells up while that brings the mean nearer. A whole cell
# is 20 to 50 ps at SS, and stopping within half of one left the queue's
# groups and the staging registers up to 25 ps apart for the hold repair
# that follows. Sizes keep the cells RVT, so the final trim still has their
# flavours to spend.
set added 0
proc delay_until {pin pins target name} {
    upvar 1 added added delay_cell delay_cell
    set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set chain {}
    while {1} {
        set now [group_arrival $pins]
        if {$now >= $target} {
            break
        }
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_$added -net_name ${name}_$added
        # Take the new cell from the pin's driver: the tool numbers its name
        foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend chain [$iterm getInst]
            }
        }
        incr added
        if {[group_arrival $pins] <= $now} {
            error "clock balance: a delay cell before $pin gained nothing"
        }
    }
    return [size_chain $chain $pins $target]
}

# Size up the cells of a chain, one step at a time, while the group's mean
# comes nearer its target
proc size_chain {chain pins target} {
    set now [group_arrival $pins]
    set improved 1
    while {$improved} {
        set improved 0
        foreach inst $chain {
            set at [lsearch -exact $::clock_delay_sizes [[$inst getMaster] getName]]
            if {$at < 0 || $at == [llength $::clock_delay_sizes] - 1} {
                continue
            }
            set old [$inst getMaster]
            $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_delay_sizes [expr {$at + 1}]]]
            set trial [group_arrival $pins]
            if {abs($trial - $target) < abs($now - $target) - 0.1} {
                set now $trial
                set improved 1
            } else {
                $inst swapMaster $old
            }
        }
    }
    return $now
}

# Common delay at the strip's root, for the group that needs least
set least ""
set least_entry ""
foreach entry [dict keys $groups] {
    set need [expr {$target - [dict get $groups $entry early] - [group_arrival [dict get $groups $entry pins]]}]
    if {$least eq "" || $need < $least} {
        set least $need
        set least_entry $entry
    }
}
if {$least > 0} {
    set strip_pin [get_full_name [get_pins -of_objects [get_cells clk_strip] -filter "direction == input"]]
    delay_until $strip_pin [dict get $groups $least_entry pins] \
        [expr {$target - [dict get $groups $least_entry early]}] clk_strip_delay
}
set common $added

# Each group's own delay
foreach entry [dict keys $groups] {
    delay_until $entry [dict get $groups $entry pins] [expr {$target - [dict get $groups $entry early]}] clk_group_delay
}
report_groups after
puts "clock balance: $common delay cells before the strip's root, [expr {$added - $common}] before groups"
