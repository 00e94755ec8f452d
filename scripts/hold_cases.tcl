# Hold and trim review cases

source [file join [file dirname [info script]] asap7_libs.tcl]

proc say {text} {
    puts "hold_cases: $text"
}

proc ps {value} {
    format %.1f $value
}

# Record a case's verdict
proc verdict {case caught text} {
    if {$caught} {
        puts "PASS $case: the check failed, $text"
    } else {
        puts "FAIL $case: the check passed, $text"
        set ::failed 1
    }
}

proc not_run {case text} {
    puts "FAIL $case: not run, $text"
    set ::failed 1
}

# Check the settings and files
set cases {hold_buffers_removed hold_buffers_slvt trim_without_guard}
if {[info exists ::env(HOLD_CASES)] && $::env(HOLD_CASES) ne ""} {
    set cases $::env(HOLD_CASES)
}
set failed 0
set missing {}
set settings {HOLD_CASES_NETLIST HOLD_CASES_SPEF_FF HOLD_CASES_SPEF_SS HOLD_CASES_VIEWS HOLD_CASES_SDC VT_RECOVERY_HOLD_MARGIN}
foreach name $settings {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing "$name is not set"
    }
}
set trim_script [file join [file dirname [info script]] .. flow beaulor_mxe clock_trim.tcl]
if {![llength $missing]} {
    foreach file [concat $::env(HOLD_CASES_NETLIST) $::env(HOLD_CASES_SPEF_FF) $::env(HOLD_CASES_SPEF_SS) \
        $::env(HOLD_CASES_SDC) $trim_script $::env(HOLD_CASES_VIEWS)/mxe_tile_SS.lib $::env(HOLD_CASES_VIEWS)/mxe_tile_FF.lib] {
        if {![file isfile $file]} {
            lappend missing "no file $file"
        }
    }
}

# Refuse parasitics extracted before the netlist was written, which would
# belong to an earlier layout
if {![llength $missing]} {
    foreach name {HOLD_CASES_SPEF_FF HOLD_CASES_SPEF_SS} {
        if {[file mtime $::env($name)] < [file mtime $::env(HOLD_CASES_NETLIST)]} {
            lappend missing "[file tail $::env($name)] is older than [file tail $::env(HOLD_CASES_NETLIST)]"
        }
    }
}
if {[llength $missing]} {
    foreach case $cases {
        not_run $case [join $missing {, }]
    }
    exit 1
}
set margin $::env(VT_RECOVERY_HOLD_MARGIN)

# Load both corners, the fast one first
# The first corner's libraries decide which arcs a cell has. The FF SIMPLE
# RVT library has non-unate XOR, XNOR and half-adder arcs that the SS one
# lacks, and with SS first they are dropped at FF, which read one FF hold
# path 4.7 ps better than sign-off.
define_corners fast slow
foreach lib [asap7_libs FF] {
    read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(HOLD_CASES_VIEWS)/mxe_tile_FF.lib
foreach lib [asap7_libs SS] {
    read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(HOLD_CASES_VIEWS)/mxe_tile_SS.lib
read_verilog $::env(HOLD_CASES_NETLIST)
link_design beaulor_mxe
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# Read each corner's parasitics, then the constraints on the built tree
# The parasitics come first because the port budgets take their reference
# register from the clock arrivals as read. A SPEF read once without
# -corner in this timer left FF hold 4.6 ps lower at the worst endpoint.
read_spef -corner fast $::env(HOLD_CASES_SPEF_FF)
read_spef -corner slow $::env(HOLD_CASES_SPEF_SS)
set ::clock_tree_built 1
foreach sdc $::env(HOLD_CASES_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
say "[file tail $::env(HOLD_CASES_NETLIST)] read with [file tail $::env(HOLD_CASES_SPEF_FF)] at FF and\
    [file tail $::env(HOLD_CASES_SPEF_SS)] at SS, clocks propagated"

# Worst setup slack at SS and hold slack at FF, in ps
proc worst_slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_scene $::slow max]] [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]
}
lassign [worst_slacks] read_setup read_hold
say "the layout as read: setup [ps $read_setup] ps at SS, hold [ps $read_hold] ps at FF"

# A case starts from the layout as read, which must meet both checks
proc layout_as_read {case} {
    lassign [worst_slacks] setup hold
    if {$setup < 0 || $hold < 0} {
        not_run $case "the layout misses setup ([ps $setup] ps at SS) or hold ([ps $hold] ps at FF)"
        return 0
    }
    if {abs($setup - $::read_setup) > 0.01 || abs($hold - $::read_hold) > 0.01} {
        not_run $case "the layout was not restored after the case before"
        return 0
    }
    return 1
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

proc flavour {master} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        return ""
    }
    return $vt
}

# Clock gate or ungated driver of the strip that clocks a register pin
proc group_of {clock_pin} {
    set pin $clock_pin
    while {[set driver [driver_of $pin]] ne ""} {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || $name eq "clk_strip_free"} {
            return $name
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set pin [get_pins $name/A]
    }
    return ""
}

# Balance delays in front of a group, the gate's neighbour first, as the
# trim's chain_before lists them
proc chain_before {group} {
    set pin [get_pins $group/[expr {$group eq "clk_strip_free" ? "A" : "CLK"}]]
    set chain {}
    while {[set driver [driver_of $pin]] ne ""} {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![string match clk_*_delay_* $name]} {
            break
        }
        lappend chain $name
        set pin [get_pins $name/A]
    }
    return $chain
}

# Hold buffers on a path, from its launch to its end
proc hold_buffers_on {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match hold* [get_full_name $cell]]} {
            lappend found [get_full_name $cell]
        }
    }
    return $found
}

proc masters_of {cells} {
    lmap cell $cells {format "%s (%s)" $cell [get_property [get_cells $cell] ref_name]}
}

# Swap cells and keep what undoes it
proc swap_cells {cells masters} {
    foreach cell $cells master $masters {
        lappend ::undo $cell [get_property [get_cells $cell] ref_name]
        replace_cell [get_cells $cell] $master
    }
}

proc restore {} {
    foreach {cell master} $::undo {
        replace_cell [get_cells $cell] $master
    }
    set ::undo {}
    if {$::annotated} {
        sta::remove_delay_slew_annotations
        set ::annotated 0
    }
}
set undo {}
set annotated 0

# List the endpoints whose worst FF hold path runs through hold buffers
# Names and figures are kept, not path objects, which a swap invalidates.
set hold_buffers [get_cells -quiet hold*]
say "[llength $hold_buffers] hold buffers (hold*)"
set hold_paths {}
if {[llength $hold_buffers]} {
    set served [get_fanout -from [get_pins -of_objects $hold_buffers -filter "direction == output"] -flat -endpoints_only]
    foreach path [find_timing_paths -path_delay min -scenes $fast -to $served -group_path_count 400 \
        -endpoint_path_count 1 -sort_by_slack] {
        set buffers [hold_buffers_on $path]
        if {[llength $buffers]} {
            lappend hold_paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $buffers \
                [sta::time_sta_ui [$path target_clk_delay]]]
        }
    }
    say "[llength $served] endpoints served, [llength $hold_paths] of the 400 worst at FF through a hold buffer"
}

proc endpoint_hold {endpoint} {
    set path [lindex [find_timing_paths -path_delay min -scenes $::fast -to [get_pins $endpoint]] 0]
    list [get_property $path slack] [sta::time_sta_ui [$path target_clk_delay]]
}

# Case: hold buffers removed and the capture clock late by a trim step
# The endpoint is the one with the least FF hold slack among the strip's
# registers whose worst path runs through hold buffers, in a group whose
# balance chain the trim changed. Its buffers are taken out of the timing by
# a delay of 0 on their cell arcs at both corners (their wires stay), and
# the last trim step of the group's chain (the last cell faster than RVT, in
# the trim's order) is put back one flavour, which makes the group late by
# that step.
set case hold_buffers_removed
if {$case in $cases && [layout_as_read $case]} {
    set chosen ""
    foreach entry $hold_paths {
        lassign $entry endpoint slack buffers
        set cell [get_cells -of_objects [get_pins $endpoint]]
        set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0]
        if {$clock_pin eq "" || [set group [group_of $clock_pin]] eq ""} {
            continue
        }
        set trimmed {}
        foreach delay [chain_before $group] {
            if {[flavour [get_property [get_cells $delay] ref_name]] in {L SL}} {
                lappend trimmed $delay
            }
        }
        if {[llength $trimmed]} {
            set chosen $entry
            break
        }
    }
    if {$chosen eq ""} {
        not_run $case "no strip register behind hold buffers in a group that the trim changed"
    } else {
        lassign $chosen endpoint slack buffers capture
        set step [lindex $trimmed end]
        set master [get_property [get_cells $step] ref_name]
        set slower [regsub {_(L|SL)$} $master [expr {[flavour $master] eq "SL" ? "_L" : "_R"}]]
        say "$case: endpoint $endpoint in group $group, hold [ps $slack] ps at FF, capture clock [ps $capture] ps"
        say "$case: hold buffers taken out: [join [masters_of $buffers] {, }]"
        foreach buffer $buffers {
            foreach scene {slow fast} {
                set_assigned_delay -cell -scene $scene -from [get_pins $buffer/A] -to [get_pins $buffer/Y] 0
            }
        }
        set annotated 1
        swap_cells [list $step] [list $slower]
        lassign [endpoint_hold $endpoint] after late
        say "$case: trim step put back: $step $master -> $slower, capture clock [ps $late] ps\
            ([format %+.1f [expr {$late - $capture}]] ps)"
        puts "figure: ${case}_hold_ff_ps [ps $slack] -> [ps $after]"
        report_checks -path_delay min -scenes $fast -to [get_pins $endpoint] -digits 1
        verdict $case [expr {$after < 0}] "hold at FF [ps $after] ps at $endpoint, from [ps $slack] ps"
        restore
    }
}

# Case: hold buffers swapped to SLVT
# The hold buffers on the worst FF hold path through hold buffers go to the
# SLVT twin of their master, as a Vt step would that ignored its hold floor.
# The check is Vt recovery's own: the worst hold slack over the corners
# must stay at the hold margin or at the starting figure where that is
# lower. Where one path's swap keeps it, the next endpoints' buffers are
# added until it fails.
set case hold_buffers_slvt
if {$case in $cases && [layout_as_read $case]} {
    set floor [expr {min($margin, $read_hold)}]
    set touched {}
    set count 0
    set hold $read_hold
    set no_twin ""
    foreach entry $hold_paths {
        lassign $entry endpoint slack buffers
        set twins {}
        foreach buffer $buffers {
            set twin [regsub {_(R|L)$} [get_property [get_cells $buffer] ref_name] _SL]
            if {![llength [get_lib_cells -quiet */$twin]]} {
                set no_twin "$buffer has no SLVT twin $twin"
            }
            lappend twins $twin
        }
        if {$no_twin ne ""} {
            break
        }
        lappend touched {*}[masters_of $buffers]
        swap_cells $buffers $twins
        incr count
        if {$count == 1} {
            set first [list $endpoint $slack [lindex [endpoint_hold $endpoint] 0]]
        }
        set hold [lindex [worst_slacks] 1]
        if {$hold < $floor} {
            break
        }
    }
    if {$no_twin ne ""} {
        not_run $case $no_twin
    } elseif {$count == 0} {
        not_run $case "no hold path through a hold buffer"
    } else {
        lassign $first endpoint slack after
        say "$case: worst path through hold buffers ends at $endpoint, hold [ps $slack] -> [ps $after] ps at FF"
        say "$case: buffers of the $count worst such endpoints swapped: [join $touched {, }]"
        say "$case: hold at FF [ps $read_hold] -> [ps $hold] ps, Vt recovery's floor [ps $floor] ps\
            (the margin [ps $margin] ps or the start), sign-off's 0 [expr {$hold < 0 ? "missed" : "met"}]"
        puts "figure: ${case}_hold_ff_ps [ps $read_hold] -> [ps $hold] (N = $count)"
        verdict $case [expr {$hold < $floor}] "hold at FF [ps $hold] ps against a floor of [ps $floor] ps, N = $count"
        restore
    }
}

# Case: groups' balance chains made fastest at once
# Every delay of a group's chain goes to its SLVT twin, as a trim without
# its guard would. Groups are taken in order of the chain delay that the
# swap can change against the setup slack of the paths into the group (its
# registers and its gate's enable), and further groups are swapped on top
# until the design misses setup at SS or hold at FF. A faster chain also
# launches the group's registers earlier, so hold can fail first. On the
# 1.5 layout as sign-off reads it, no set of groups misses setup. The
# trim's own guard (trim_slacks_held, taken from clock_trim.tcl with its
# floors) must reject the step.
proc group_registers {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            set output [get_pins [get_full_name $cell]/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            lappend found {*}[group_registers [get_nets -of_objects $output]]
        } elseif {$master ne "mxe_tile"} {
            lappend found $cell
        }
    }
    return $found
}

proc setup_into {ends} {
    get_property [lindex [find_timing_paths -path_delay max -scenes $::slow -to $ends -group_path_count 1 \
        -sort_by_slack] 0] slack
}

set case trim_without_guard
if {$case in $cases && [layout_as_read $case]} {
    set guard {}
    set handle [open $trim_script]
    set command ""
    foreach line [split [read $handle] \n] {
        append command $line \n
        if {[info complete $command]} {
            if {[regexp {^(proc trim_slacks(_held)? |lassign \[trim_slacks\] start_|set ::trim_(setup|hold)_floor )} \
                $command]} {
                lappend guard $command
            }
            set command ""
        }
    }
    close $handle
    set ranked {}
    foreach gate [concat [get_cells -quiet -filter "ref_name =~ ICG*" *] [get_cells -quiet clk_strip_free]] {
        set group [get_full_name $gate]
        set output [get_pins $group/[expr {$group eq "clk_strip_free" ? "Y" : "GCLK"}]]
        set ends [get_pins -of_objects [group_registers [get_nets -of_objects $output]] \
            -filter "direction == input && is_clock == 0"]
        if {$group ne "clk_strip_free"} {
            lappend ends [get_pins $group/ENA]
        }
        set cells {}
        set twins {}
        set delay 0.0
        foreach cell [chain_before $group] {
            set master [get_property [get_cells $cell] ref_name]
            set twin [regsub {_(R|L)$} $master _SL]
            if {$twin ne $master && [llength [get_lib_cells -quiet */$twin]]} {
                lappend cells $cell
                lappend twins $twin
                set delay [expr {$delay + [get_property [get_pins $cell/Y] arrival_max_rise] \
                    - [get_property [get_pins $cell/A] arrival_max_rise]}]
            }
        }
        if {[llength $cells] && [llength $ends]} {
            set slack [setup_into $ends]
            lappend ranked [list $group $cells $twins $ends $slack $delay [expr {$delay / max($slack, 0.1)}]]
        }
    }
    set ranked [lsort -real -decreasing -index 6 $ranked]
    say "$case: [llength $ranked] groups with balance delays slower than SLVT"
    if {[llength $guard] != 5} {
        not_run $case "the trim's guard and floors were not found in [file tail $trim_script]"
    } elseif {![llength $ranked]} {
        not_run $case "no group has a balance delay slower than SLVT"
    } else {
        foreach command $guard {
            eval $command
        }
        say "$case: trim floors [ps $::trim_setup_floor] ps of setup and [ps $::trim_hold_floor] ps of hold"
        set missed ""
        set count 0
        foreach entry $ranked {
            lassign $entry group cells twins ends slack delay
            swap_cells $cells $twins
            incr count
            set after [setup_into $ends]
            lassign [worst_slacks] worst hold
            say "$case: $group, [llength $cells] of [llength [chain_before $group]] delays to SLVT\
                ([ps $delay] ps of them at SS): setup into the group [ps $slack] -> [ps $after] ps,\
                over the design [ps $worst] ps at SS, hold [ps $hold] ps at FF"
            if {$worst < 0 || $hold < 0} {
                set missed $group
                break
            }
        }
        if {$missed eq ""} {
            verdict $case 0 "setup at SS [ps $worst] ps and hold at FF [ps $hold] ps with every group's chain swapped"
        } else {
            set held [trim_slacks_held]
            lassign [trim_slacks] guard_setup guard_hold
            say "$case: delays swapped: [join [lmap {cell master} $undo {format "%s (%s -> %s)" $cell $master \
                [get_property [get_cells $cell] ref_name]}] {, }]"
            lassign [expr {$worst < 0 ? [list max $slow] : [list min $fast]}] side scene
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
            report_checks -path_delay $side -scenes $scene -to [get_property $path endpoint] -digits 1
            say "$case: trim_slacks_held [expr {$held ? "keeps" : "rejects"}] the step: worst setup [ps $guard_setup] ps\
                and hold [ps $guard_hold] ps over the corners"
            puts "figure: ${case}_setup_ss_ps [ps $read_setup] -> [ps $worst] (N = $count)"
            puts "figure: ${case}_hold_ff_ps [ps $read_hold] -> [ps $hold] (N = $count)"
            verdict $case [expr {!$held}] "setup at SS [ps $worst] ps and hold at FF [ps $hold] ps with the chains of\
                $count groups swapped, from [ps $read_setup] and [ps $read_hold] ps, and the trim's guard\
                [expr {$held ? "keeps" : "rejects"}] the step"
        }
        restore
    }
}

exit $failed
