# Clock skew and insertion delay of one level

source [file join [file dirname [info script]] asap7_libs.tcl]

# Read the kit, the level's views and the layout
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib [concat [asap7_libs SS] $::env(CLOCK_BLOCK_LIBS)] {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# Walk a clock network from its port through buffers, inverters and clock gates
proc walk_clock {net} {
    global sinks widest clock_buffers visited
    if {[dict exists $visited [$net getName]]} {
        return
    }
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            incr sinks
        } elseif {[regexp {^(BUF|INV|HB)} $master] || [regexp {^ICG} $master]} {
            if {![regexp {^ICG} $master]} {
                incr clock_buffers
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    walk_clock [$output getNet]
                }
            }
        } else {
            incr sinks
        }
    }
    if {$loads > $widest} {
        set widest $loads
    }
}

# Stop unless every clock has a tree
# Without a tree the clock port or a clock gate drives its registers at once,
# so a net of the network with more loads than a tree's leaf is taken as none.
set leaf_limit $::env(CLOCK_LEAF_LIMIT)
set missing {}
foreach clock $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock_tree: no port $clock"
        lappend missing $clock
        continue
    }
    set sinks 0
    set widest 0
    set clock_buffers 0
    set visited {}
    walk_clock [$bterm getNet]
    puts "clock_tree: $clock reaches $sinks sinks through $clock_buffers buffers and inverters, widest net $widest loads"
    if {$sinks == 0 || $clock_buffers == 0 || $widest > $leaf_limit} {
        puts "clock_tree: $clock has no clock tree (a net with more than $leaf_limit loads, or no buffer)"
        lappend missing $clock
    }
}
if {[llength $missing]} {
    puts "clock_tree: stopped, no tree on [join $missing {, }]"
    exit 1
}

# Read the constraints and parasitics
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "clock_tree: parasitics from [file tail $::env(CLOCK_SPEF)]"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "clock_tree: parasitics estimated from placement"
}

# Report skew and insertion delay at SS
# Hardened blocks count with the internal latency of their views, so their
# registers are compared with the top's own.
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
# Arrivals by group at SS, late: each hardened block's clock pin with the
# insertion delay of its view, and the registers behind each clock gate or
# on no gate, so that the balance between them can be read
proc group_of {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "(no clock gate)"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[lindex [lsearch -all -inline -not [lmap t [$driver getITerms] {expr {[$t isInputSignal] && [$t getNet] ne "NULL" && [[$t getNet] getSigType] eq "CLOCK" ? $t : ""}}] ""] 0] getNet]
    }
    return "(no clock gate)"
}
foreach clock $::env(CLOCK_PORTS) {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set cell [[sta::sta_to_db_pin $pin] getInst]
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        dict lappend groups [group_of $pin] $arrival
    }
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm $clock]
        if {![[$inst getMaster] isBlock] || $iterm eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/$clock]
        puts [format "clock_tree: block %s %-52s pin late arrival %6.1f ps, slew %5.1f ps" $clock [$inst getName] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
    foreach {name values} $groups {
        puts [format "clock_tree: group %s %-52s %5d registers, late arrival %6.1f to %6.1f ps, mean %6.1f" $clock $name \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
}
puts "clock_tree: done"
