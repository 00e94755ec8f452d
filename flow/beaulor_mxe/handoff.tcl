# Macro views for integration

# Load one corner only, the kit's cells and the tile's view of that corner
source [file join [file dirname [info script]] .. .. scripts asap7_libs.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_WRITE)
foreach lib [asap7_libs $corner] {
    read_liberty $lib
}
read_liberty $::env(TILE_VIEWS)/mxe_tile_${corner}.lib
read_db $::env(TOP_DB)

# Gather the mode's constraints
# The timing model is written without the driving cells, which it would
# otherwise count into every arc, clocks included. The handed-off SDC keeps
# them, because they are part of the port budgets.
set lines {}
foreach file $::env(VIEW_SDC) {
    set source [open $file]
    lappend lines {*}[split [read $source] "\n"]
    close $source
}
if {"lib" in $views} {
    set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
}
file mkdir $::env(VIEW_WORK)
set gathered [file join $::env(VIEW_WORK) beaulor_mxe_${mode}_${corner}.sdc]
set sink [open $gathered w]
puts $sink [join $lines "\n"]
close $sink

# Read them against the routed clock trees
set ::clock_tree_built 1
read_sdc $gathered
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# Write the mode's constraints with every port delay resolved, so that the
# file stands alone without the procedures that the sources call
if {"sdc" in $views} {
    set sdc_file [file join $::env(VIEW_DIR) beaulor_mxe_${mode}.sdc]
    write_sdc -no_timestamp $sdc_file
    puts "handoff: $sdc_file written"
}

# Write the timing model
if {"lib" in $views} {
    set_clock_latency -source 0 [all_clocks]
    set lib_file [file join $::env(VIEW_DIR) beaulor_mxe_${corner}.lib]
    write_timing_model -library_name beaulor_mxe_[string tolower $corner] $lib_file
    puts "handoff: $lib_file written"

    # Record the mean insertion delay, which the port budgets count from
    set record [file join $::env(VIEW_WORK) latency_${corner}.txt]
    set sink [open $record w]
    foreach clock {clk hclk} {
        set mean [mean_clock_arrival $clock]
        puts $sink [format "%-6s %-5s %8.1f" $corner $clock $mean]
        puts "handoff: $corner $clock mean insertion delay [format %.1f $mean] ps"
    }
    close $sink
}

# Write the abstract
if {"lef" in $views} {
    set lef_file [file join $::env(VIEW_DIR) beaulor_mxe.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Repeat the block's own routing obstructions in the abstract, so that
    # the keep-out stays blocked whatever the bloat covers
    set tech_units [[ord::get_db_tech] getDbUnitsPerMicron]
    set extra {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {[$obstruction getInstance] ne "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {double($value) / $tech_units}]
        }]
        lappend extra "    LAYER [$layer getName] ;" "     RECT  $corners ;"
    }
    if {![llength $extra]} {
        error "handoff: the block has no routing obstruction, so the keep-out is missing"
    }
    set handle [open $lef_file]
    set body [read $handle]
    close $handle
    set at [string first "\n  OBS\n" $body]
    if {$at < 0} {
        set at [string first "\nEND beaulor_mxe" $body]
        set insert "\n  OBS\n[join $extra "\n"]\n  END"
    } else {
        set at [expr {$at + [string length "\n  OBS"]}]
        set insert "\n[join $extra "\n"]"
    }
    if {$at < 0} {
        error "handoff: no macro beaulor_mxe in $lef_file"
    }
    set handle [open $lef_file w]
    puts -nonewline $handle "[string range $body 0 [expr {$at - 1}]]$insert[string range $body $at end]"
    close $handle
    puts "handoff: $lef_file written, with [expr {[llength $extra] / 2}] routing obstructions of the block"
}
