# Tile views for the top

# Load one corner only, so that every arc of the model comes from it
set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_db $::env(TILE_DB)

# Read the constraints without their driving cells, because the model would
# otherwise count the input buffer's delay into every arc, clock included
set source [open $::env(TILE_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set filtered [file join $::env(VIEW_DIR) mxe_tile_views.sdc]
set sink [open $filtered w]
puts $sink [join $kept "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# Time with the routed parasitics
read_spef $::env(TILE_SPEF)
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set lib_file [file join $::env(VIEW_DIR) mxe_tile_${corner}.lib]
write_timing_model -library_name mxe_tile_[string tolower $corner] $lib_file
puts "views: $lib_file written"

# Record the insertion delay that the top balances its trunk to
set latencies {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
        lappend latencies $arrival
    }
}
if {![llength $latencies]} {
    error "views: no register clock pin has an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set least [tcl::mathfunc::min {*}$latencies]
set most [tcl::mathfunc::max {*}$latencies]
set record [file join $::env(VIEW_DIR) mxe_tile_latency.txt]
set lines {}
if {[file exists $record]} {
    set handle [open $record]
    set lines [lsearch -all -inline -not -regexp [split [string trim [read $handle]] "\n"] "^(corner|$corner) "]
    close $handle
}
lappend lines [format "%-6s %8.1f %8.1f %8.1f %8.1f" $corner [mean_clock_arrival clk] $mean $least $most]
set handle [open $record w]
puts $handle [format "%-6s %8s %8s %8s %8s" corner mean_ps reg_ps min_ps max_ps]
puts $handle [join [lsort $lines] "\n"]
close $handle
puts "views: $corner insertion delay [format %.1f [mean_clock_arrival clk]] ps, registers [format %.1f $least] to [format %.1f $most] ps"

# Write the abstract once, in the last session, so that it marks a full set
if {$corner eq "FF"} {
    set lef_file [file join $::env(VIEW_DIR) mxe_tile.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file
    puts "views: $lef_file written"
}
