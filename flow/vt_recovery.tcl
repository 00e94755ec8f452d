# Vt leakage recovery

# Run the level's own final hook first
if {[info exists ::env(PRE_VT_RECOVERY_TCL)] && $::env(PRE_VT_RECOVERY_TCL) ne ""} {
    source $::env(PRE_VT_RECOVERY_TCL)
}

proc vt_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc vt_say {text} {
    upvar 1 vt_report_lines lines
    puts "vt_recovery: $text"
    lappend lines $text
}

set vt_start [clock milliseconds]
set vt_report_lines {}

# Extract the routed design
source [file join [file dirname [info script]] extraction.tcl]
set vt_spef [file join $::env(OBJECTS_DIR) 6_vt_recovery.spef]
extract_routed $vt_spef

# A level's own step on the extracted design, ahead of the swaps
if {[info exists ::env(VT_RECOVERY_EXTRACTED_TCL)] && $::env(VT_RECOVERY_EXTRACTED_TCL) ne ""} {
    source $::env(VT_RECOVERY_EXTRACTED_TCL)
}

# Worst slack of each corner in ps, and the count of broken limits
proc vt_timing {} {
    set result {}
    set setup 1e30
    set hold 1e30
    foreach scene [sta::scenes] {
        set name [sta::Scene_name $scene]
        set scene_setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set scene_hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        dict set result setup_$name $scene_setup
        dict set result hold_$name $scene_hold
        set setup [expr {min($setup, $scene_setup)}]
        set hold [expr {min($hold, $scene_hold)}]
    }
    dict set result setup $setup
    dict set result hold $hold
    dict set result limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    return $result
}

proc vt_timing_text {timing} {
    set text {}
    foreach scene [sta::scenes] {
        set name [sta::Scene_name $scene]
        lappend text [format "%s setup %.1f ps, hold %.1f ps" $name [dict get $timing setup_$name] \
            [dict get $timing hold_$name]]
    }
    return "[join $text {; }]; [dict get $timing limits] limit violations"
}

# Leakage of each corner in W
proc vt_leakage {} {
    set result {}
    foreach scene [sta::scenes] {
        dict set result [sta::Scene_name $scene] [lindex [sta::design_power $scene] 2]
    }
    return $result
}

# Count logic cells by flavour, as the Vt mix check does
proc vt_mix {} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAPx)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc vt_share {counts flavour} {
    set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
    return [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]
}

# Worst setup slack at a cell's output pins in ps
proc vt_cell_slack {cell} {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    return $slack
}

proc vt_swap {cells masters} {
    foreach cell $cells {
        replace_cell $cell [dict get $masters [get_full_name $cell]]
    }
}

# Judge a batch: whole-design slack and limits first, then its own cells
proc vt_offenders {cells timing floors} {
    if {[dict get $timing setup] < [dict get $floors design_setup]
        || [dict get $timing hold] < [dict get $floors hold]
        || [dict get $timing limits] > [dict get $floors limits]} {
        set design_fails 1
    } else {
        set design_fails 0
    }
    set offenders {}
    foreach cell $cells {
        if {[vt_cell_slack $cell] < [dict get $floors setup]} {
            lappend offenders $cell
        }
    }
    return [list $design_fails $offenders]
}

# Record the starting point
set vt_before [vt_timing]
set vt_leakage_before [vt_leakage]
set vt_mix_before [vt_mix]
vt_say "before: [vt_timing_text $vt_before]"

# Write the netlist before recovery for the leakage at TT
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![llength [get_lib_cells -quiet */[$master getName]]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters [file join $::env(RESULTS_DIR) 6_vt_recovery_before.v]

# Set the floors in ps
# A swapped cell must keep its setup slack at the margin, and the design's
# worst setup and hold slack must stay at the margins, or at the starting
# figure where that is already lower. No slew, capacitance or fanout limit
# may be newly broken.
set setup_margin [vt_setting VT_RECOVERY_SETUP_MARGIN 10]
set hold_margin [vt_setting VT_RECOVERY_HOLD_MARGIN 10]
set floors [dict create \
    setup $setup_margin \
    design_setup [expr {min($setup_margin, [dict get $vt_before setup])}] \
    hold [expr {min($hold_margin, [dict get $vt_before hold])}] \
    limits [dict get $vt_before limits]]
vt_say [format "floors: setup %.1f ps at each swapped cell, %.1f ps over the design, hold %.1f ps, %d limit violations" \
    [dict get $floors setup] [dict get $floors design_setup] [dict get $floors hold] [dict get $floors limits]]

# Find the cells on port paths
# The level above times these paths against this level's own view, so
# their cells keep their Vt unless VT_RECOVERY_PORT_PATHS is free.
set port_cells [dict create]
if {[vt_setting VT_RECOVERY_PORT_PATHS keep] eq "keep"} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    if {[llength $inputs]} {
        foreach cell [get_fanout -from $inputs -flat -only_cells] {
            dict set port_cells [get_full_name $cell] 1
        }
    }
    if {[llength $outputs]} {
        foreach cell [get_fanin -to $outputs -flat -only_cells] {
            dict set port_cells [get_full_name $cell] 1
        }
    }
}

# Find the cells that may change
# Sequential cells, clock gates and every cell on a clock net keep their
# Vt, so flops and the tree stay on the flavour that the flow gave them.
set candidates {}
set skipped [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(SL|L)$} $name]} {
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAPx|TIE)} $name]} {
        dict incr skipped physical
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict incr skipped dont_touch
        continue
    }
    if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
        dict incr skipped sequential
        continue
    }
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
    if {$on_clock} {
        dict incr skipped clock
        continue
    }
    if {[dict exists $port_cells [get_full_name $cell]]} {
        dict incr skipped port_path
        continue
    }
    lappend candidates $cell
}
vt_say "candidates: [llength $candidates] SLVT and LVT cells; kept as they are: $skipped"

# Swap by Vt step
# Cells are tried in order of setup slack, the most first. Where a batch
# fails, its cells below the floor are put back and tried again in batches
# an eighth the size, down to single cells. Where the design still fails,
# the whole batch is put back.
set dont_use [vt_setting DONT_USE_CELLS {}]
set batch_size [vt_setting VT_RECOVERY_BATCH 256]
set updates 0
set tally [dict create]
foreach {from to} {SL L L R} {
    set step $from-$to
    set pending {}
    set targets [dict create]
    set originals [dict create]
    foreach cell $candidates {
        set name [get_property $cell ref_name]
        if {![regexp "^(.+)_ASAP7_75t_${from}\$" $name -> base]} {
            continue
        }
        set target ${base}_ASAP7_75t_${to}
        set target_cell [lindex [get_lib_cells -quiet */$target] 0]
        set banned 0
        foreach pattern $dont_use {
            if {[string match $pattern $target]} {
                set banned 1
            }
        }
        if {$target_cell eq "" || $banned || [[ord::get_db] findMaster $target] eq "NULL"} {
            dict incr tally $step,no_target
            continue
        }
        dict set targets [get_full_name $cell] $target_cell
        dict set originals [get_full_name $cell] [lindex [get_lib_cells */$name] 0]
        lappend pending $cell
    }
    dict set tally $step,eligible [llength $pending]
    dict set tally $step,put_back 0
    set tried [dict create]
    set swapped [dict create]
    set size $batch_size
    while {[llength $pending]} {
        # Rank by slack and leave out cells already at the floor
        set ranked {}
        foreach cell $pending {
            set slack [vt_cell_slack $cell]
            if {$slack > [dict get $floors setup]} {
                lappend ranked [list $cell $slack]
            }
        }
        set ranked [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]

        set retry {}
        for {set first 0} {$first < [llength $ranked]} {incr first $size} {
            set batch [lrange $ranked $first [expr {$first + $size - 1}]]
            foreach cell $batch {
                dict set tried [get_full_name $cell] 1
            }
            vt_swap $batch $targets
            set timing [vt_timing]
            incr updates
            lassign [vt_offenders $batch $timing $floors] design_fails offenders

            # Put back the cells below the floor, then the batch if needed
            if {[llength $offenders]} {
                vt_swap $offenders $originals
                set timing [vt_timing]
                incr updates
                lassign [vt_offenders {} $timing $floors] design_fails
            }
            if {$design_fails} {
                vt_swap $batch $originals
                set timing [vt_timing]
                incr updates
                set offenders $batch
            }
            dict incr tally $step,put_back [llength $offenders]
            foreach cell $batch {
                if {$cell ni $offenders} {
                    dict set swapped [get_full_name $cell] 1
                }
            }
            if {$size > 1} {
                lappend retry {*}$offenders
            }
        }
        vt_say [format "%s in batches of %d: %d swapped, %d to try again; setup %.1f ps, hold %.1f ps" \
            $step $size [dict size $swapped] [llength $retry] [dict get $timing setup] [dict get $timing hold]]
        if {$size == 1} {
            break
        }
        set pending $retry
        set size [expr {max(1, $size / 8)}]
    }
    dict set tally $step,tried [dict size $tried]
    dict set tally $step,swapped [dict size $swapped]
}

# Report the result
set vt_after [vt_timing]
set vt_leakage_after [vt_leakage]
set vt_mix_after [vt_mix]
set run_time [expr {([clock milliseconds] - $vt_start) / 1000.0}]
vt_say "after: [vt_timing_text $vt_after]"

vt_say [format "%-9s %9s %9s %9s %9s %9s" step eligible tried swapped undone put_back]
foreach {step label} {SL-L SLVT-LVT L-R LVT-RVT} {
    set tried [dict get $tally $step,tried]
    set swapped [dict get $tally $step,swapped]
    vt_say [format "%-9s %9d %9d %9d %9d %9d" $label [dict get $tally $step,eligible] $tried $swapped \
        [expr {$tried - $swapped}] [dict get $tally $step,put_back]]
    if {[dict exists $tally $step,no_target]} {
        vt_say "$label: [dict get $tally $step,no_target] cells have no usable cell of the higher Vt"
    }
}

vt_say [format "%-7s %9s %7s %9s %7s" flavour before share after share]
foreach {flavour label} {SL SLVT L LVT R RVT} {
    vt_say [format "%-7s %9d %6.1f%% %9d %6.1f%%" $label [dict get $vt_mix_before $flavour] \
        [vt_share $vt_mix_before $flavour] [dict get $vt_mix_after $flavour] [vt_share $vt_mix_after $flavour]]
}

foreach scene [sta::scenes] {
    set name [sta::Scene_name $scene]
    vt_say [format "%s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, leakage %.2f -> %.2f uW" $name \
        [dict get $vt_before setup_$name] [dict get $vt_after setup_$name] \
        [dict get $vt_before hold_$name] [dict get $vt_after hold_$name] \
        [expr {1e6 * [dict get $vt_leakage_before $name]}] [expr {1e6 * [dict get $vt_leakage_after $name]}]]
}
vt_say [format "limit violations: %d -> %d" [dict get $vt_before limits] [dict get $vt_after limits]]
vt_say [format "timing updates: %d, run time %.1f s" $updates $run_time]

# Check the Vt mix of the level
set slvt_share [vt_share $vt_mix_after SL]
set rvt_share [vt_share $vt_mix_after R]
if {$slvt_share > 28.0 || $rvt_share < 30.0} {
    set verdict FAIL
} else {
    set verdict PASS
}
vt_say [format "Vt mix %s: SLVT %.1f%% (at most 28%%), RVT %.1f%% (at least 30%%)" $verdict $slvt_share $rvt_share]

set handle [open [file join $::env(REPORTS_DIR) vt_recovery.rpt] w]
puts $handle [join $vt_report_lines "\n"]
close $handle

# Remove the parasitics, which the final report extracts again
file delete $vt_spef
