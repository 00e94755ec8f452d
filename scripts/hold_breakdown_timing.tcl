# Hold paths of the top's hold buffers

source [file join [file dirname [info script]] asap7_libs.tcl]

proc fail {text} {
    puts "FAIL hold_breakdown_timing: $text"
    exit 1
}

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Check the settings and files
foreach name {HOLD_DB HOLD_SDC HOLD_VIEWS HOLD_ENDPOINTS HOLD_PARASITICS HOLD_OUT} {
    if {[setting $name] eq ""} {
        fail "$name is not set"
    }
}
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics ni {placement global_routing extract spef}} {
    fail "HOLD_PARASITICS is '$parasitics', not placement, global_routing, extract or spef"
}
set spef [setting HOLD_SPEF]
if {$parasitics eq "spef" && $spef eq ""} {
    fail "HOLD_SPEF is not set"
}
foreach file [concat $::env(HOLD_DB) $::env(HOLD_SDC) $::env(HOLD_ENDPOINTS) $spef \
    $::env(HOLD_VIEWS)/mxe_tile_SS.lib $::env(HOLD_VIEWS)/mxe_tile_FF.lib] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
set scene [setting HOLD_CORNER fast]
set prefix [setting HOLD_PREFIX hold]

# Load both corners as the flow does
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
set block [ord::get_db_block]
set out [open $::env(HOLD_OUT).part w]

# List the hold buffers with their master and place
set buffers {}
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $out [format "buffer\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend buffers [$inst getName]
    }
}
puts "hold_breakdown_timing: [llength $buffers] cells named $prefix* in [file tail $::env(HOLD_DB)]"

# Read the stage's parasitics: the SPEF, an extraction of the routed
# layout, or the stage's estimate with its wire settings
if {$parasitics eq "spef"} {
    read_spef $spef
    set wires "extracted, [file tail $spef]"
} elseif {$parasitics eq "extract"} {
    # Extract as the flow does, through a SPEF, which every corner then reads
    if {[setting HOLD_PRE_EXTRACT_TCL] ne ""} {
        source $::env(HOLD_PRE_EXTRACT_TCL)
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(HOLD_OUT).spef
    read_spef $::env(HOLD_OUT).spef
    file delete $::env(HOLD_OUT).spef
    set wires "extracted in the session"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set layer [setting HOLD_CLOCK_WIRE_LAYER]
    if {$layer ne ""} {
        set_wire_rc -clock -layer $layer
    }
    estimate_parasitics -$parasitics
    set wires "[string map {_ { }} $parasitics] estimate[expr {$layer ne "" ? ", clock wires as $layer" : ""}]"
}
puts $out "wires\t$wires"

# Read sign-off's functional constraints on the built tree
# They come after the parasitics, as at sign-off, because the port budgets
# take their reference register from the clock arrivals as read.
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Estimate again now that the clock nets are known, so that they take the
# clock wire layer
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
}
foreach name {slow fast} {
    set found [sta::find_scene $name]
    puts $out [format "worst\t%s\t%.2f\t%.2f" $name [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
}

# Reference pins of the input budgets, which launch the port paths, from
# the constraints as the session holds them
write_sdc $::env(HOLD_OUT).sdc
set handle [open $::env(HOLD_OUT).sdc]
set text [read $handle]
close $handle
file delete $::env(HOLD_OUT).sdc
set references {}
foreach line [split $text \n] {
    if {[string match "set_input_delay *" $line] && ![string match "* -max *" $line]
        && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $line -> pin port]} {
        dict set references $port $pin
    }
}
puts "hold_breakdown_timing: [dict size $references] input ports with a reference pin"

# Early arrival of a clock pin at the corner, in ps
set early_cache {}
proc early_arrival {pin clock} {
    global early_cache scene
    if {[dict exists $early_cache $pin]} {
        return [dict get $early_cache $pin]
    }
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    set value ""
    regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> value
    dict set early_cache $pin $value
    return $value
}

# Start of a path: its kind and the clock pin that launches it
proc start_of {end} {
    global references
    set pin [get_property $end startpoint]
    set name [get_full_name $pin]
    set clock [get_full_name [get_property $end startpoint_clock]]
    if {[sta::Pin_is_top_level_port $pin]} {
        if {[dict exists $references $name]} {
            set launch_pin [dict get $references $name]
            return [list "input port" $name $launch_pin [early_arrival $launch_pin $clock]]
        }
        return [list "input port" $name "" 0.0]
    }
    set inst [$pin instance]
    set cell [get_full_name $inst]
    if {[get_property $inst ref_name] eq "mxe_tile"} {
        return [list "tile output" $name $cell/clk [early_arrival $cell/clk $clock]]
    }
    if {[get_property $inst is_sequential]} {
        return [list register $name $cell/CLK [early_arrival $cell/CLK $clock]]
    }
    return [list other $name "" ""]
}

# Worst hold path to each endpoint at the corner
set handle [open $::env(HOLD_ENDPOINTS)]
set endpoints [split [string trim [read $handle]] \n]
close $handle
set missing 0
set timed 0
foreach endpoint $endpoints {
    if {[string match port:* $endpoint]} {
        set objects [get_ports -quiet [string range $endpoint 5 end]]
    } else {
        set objects [get_pins -quiet $endpoint]
    }
    if {![llength $objects]} {
        puts "hold_breakdown_timing: no pin $endpoint"
        incr missing
        continue
    }
    set ends [find_timing_paths -path_delay min -scenes $scene -to $objects]
    if {![llength $ends]} {
        puts $out "endpoint\t$endpoint\tnone"
        continue
    }
    set end [lindex $ends 0]
    lassign [start_of $end] kind start launch_pin launch
    puts $out [format "endpoint\t%s\t%.3f\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $endpoint [get_property $end slack] \
        $launch [sta::time_sta_ui [$end target_clk_arrival]] [sta::time_sta_ui [$end crpr]] $start $kind \
        $launch_pin [get_full_name [get_property $end endpoint_clock_pin]]]
    incr timed
}
puts "hold_breakdown_timing: $timed endpoints timed at $scene, $missing not found"
if {$missing} {
    fail "$missing endpoints are not in [file tail $::env(HOLD_DB)]"
}

# Worst hold path through each hold buffer
foreach name $buffers {
    set ends [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/A]]
    if {![llength $ends]} {
        puts $out "through\t$name\tnone"
        continue
    }
    set end [lindex $ends 0]
    lassign [start_of $end] kind start
    puts $out [format "through\t%s\t%.3f\t%s\t%s\t%s" $name [get_property $end slack] $start $kind \
        [get_full_name [get_property $end endpoint]]]
}
puts $out "done"
close $out
file rename -force $::env(HOLD_OUT).part $::env(HOLD_OUT)
puts "hold_breakdown_timing: $::env(HOLD_OUT) written"
