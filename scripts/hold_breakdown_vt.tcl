# Low-Vt cells left by Vt recovery, and why

source [file join [file dirname [info script]] asap7_libs.tcl]

proc fail {text} {
    puts "FAIL hold_breakdown_vt: $text"
    exit 1
}

foreach name {HOLD_DB HOLD_SDC HOLD_SPEF HOLD_VIEWS HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $::env(HOLD_DB) $::env(HOLD_SDC) $::env(HOLD_SPEF) $::env(HOLD_VIEWS)/mxe_tile_SS.lib \
    $::env(HOLD_VIEWS)/mxe_tile_FF.lib] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
set setup_margin $::env(VT_RECOVERY_SETUP_MARGIN)
set hold_margin $::env(VT_RECOVERY_HOLD_MARGIN)
set dont_use $::env(DONT_USE_CELLS)

# Load both corners, the final layout, its constraints and extraction
define_corners slow fast
foreach lib [asap7_libs SS] {
    read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(HOLD_VIEWS)/mxe_tile_SS.lib
foreach lib [asap7_libs FF] {
    read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(HOLD_VIEWS)/mxe_tile_FF.lib
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# Worst slack of each corner in ps, and the count of broken limits
proc figures {} {
    set result {}
    foreach scene [sta::scenes] {
        set name [sta::Scene_name $scene]
        dict set result setup_$name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set result hold_$name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    dict set result limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    return $result
}

# Worst setup slack at a cell's outputs: over both corners, as recovery
# judges it, or at one corner
proc cell_slack {cell {scene ""}} {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {$scene eq ""} {
            set value [get_property $pin slack_max]
        } else {
            set ends [find_timing_paths -path_delay max -scenes $scene -through $pin]
            set value [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
        }
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

# Set the floors as recovery does, from the figures as they stand
set start [figures]
set setup_floor [expr {min($setup_margin, min([dict get $start setup_slow], [dict get $start setup_fast]))}]
set hold_floor [expr {min($hold_margin, min([dict get $start hold_slow], [dict get $start hold_fast]))}]
puts [format "hold_breakdown_vt: start setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast), %d limit violations" \
    [dict get $start setup_slow] [dict get $start setup_fast] [dict get $start hold_slow] [dict get $start hold_fast] \
    [dict get $start limits]]
puts [format "hold_breakdown_vt: floors as recovery sets them: %.1f ps at each cell, %.1f ps over the design, hold %.1f ps" \
    $setup_margin $setup_floor $hold_floor]

# Cells on port paths, found as recovery finds them
set port_cells [dict create]
foreach cell [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}

# Take each low-Vt cell through recovery's reasons in its order, and time
# its setup slack at SS
set out [open $::env(HOLD_OUT).part w]
puts $out [format "figures\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%.2f\t%.2f\t%.2f" [dict get $start setup_slow] \
    [dict get $start setup_fast] [dict get $start hold_slow] [dict get $start hold_fast] [dict get $start limits] \
    $setup_margin $setup_floor $hold_floor]
set trials {}
set count 0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAPx|TIE)} $name]} {
        continue
    }
    set target ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} {
            set on_clock 1
        }
    }
    set banned 0
    foreach pattern $dont_use {
        if {[string match $pattern $target]} {
            set banned 1
        }
    }
    set slack [cell_slack $cell]
    if {[$inst isDoNotTouch]} {
        set reason dont_touch
    } elseif {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
        set reason sequential
    } elseif {$on_clock} {
        set reason clock
    } elseif {[dict exists $port_cells [get_full_name $cell]]} {
        set reason port_path
    } elseif {$banned || ![llength [get_lib_cells -quiet */$target]]} {
        set reason no_target
    } elseif {$slack <= $setup_margin} {
        set reason setup_floor
    } else {
        set reason trial
        lappend trials $cell $target $name
    }
    set slow_slack [cell_slack $cell slow]
    puts $out [format "cell\t%s\t%s\t%s\t%s\t%s\t%s" [get_full_name $cell] $name $flavour $reason \
        [expr {$slack < 1e29 ? [format %.2f $slack] : "none"}] \
        [expr {$slow_slack < 1e29 ? [format %.2f $slow_slack] : "none"}]]
    incr count
}
puts "hold_breakdown_vt: $count SLVT and LVT cells, [expr {[llength $trials] / 3}] to try"

# Try the remaining cells one at a time on the recovered design, note
# what breaks, and put each back
foreach {cell target original} $trials {
    replace_cell $cell $target
    set now [figures]
    set broken {}
    set after ""
    foreach scene {slow fast} {
        set own [cell_slack $cell $scene]
        if {$scene eq "slow"} {
            set after $own
        }
        if {$own < $setup_margin} {
            lappend broken [format "cell_setup_%s=%.1f" $scene $own]
        }
        if {[dict get $now setup_$scene] < $setup_floor} {
            lappend broken [format "design_setup_%s=%.1f" $scene [dict get $now setup_$scene]]
        }
        if {[dict get $now hold_$scene] < $hold_floor} {
            lappend broken [format "hold_%s=%.1f" $scene [dict get $now hold_$scene]]
        }
    }
    if {[dict get $now limits] > [dict get $start limits]} {
        lappend broken "limits=[dict get $now limits]"
    }
    replace_cell $cell $original
    puts $out [format "trial\t%s\t%s\t%s" [get_full_name $cell] \
        [expr {$after < 1e29 ? [format %.2f $after] : "none"}] [expr {[llength $broken] ? [join $broken ,] : "passes"}]]
}
set end [figures]
if {abs([dict get $end setup_slow] - [dict get $start setup_slow]) > 0.05 || abs([dict get $end hold_fast] - [dict get $start hold_fast]) > 0.05} {
    fail "the design did not return to its starting figures"
}
puts $out "done"
close $out
file rename -force $::env(HOLD_OUT).part $::env(HOLD_OUT)
puts "hold_breakdown_vt: $::env(HOLD_OUT) written"
