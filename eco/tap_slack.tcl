# Setup slack of the base at the drivers of the candidate taps

source [file join [file dirname [info script]] .. scripts asap7_libs.tcl]

foreach lib [asap7_libs SS] {
    read_liberty $lib
}
read_liberty $::env(TOP_VIEWS)/mxe_tile_SS.lib
read_verilog $::env(TAP_NETLIST)
link_design beaulor_mxe
set ::clock_tree_built 1
foreach sdc $::env(TAP_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(TAP_SPEF)

# Report the worst setup slack through each candidate's driver pin
set handle [open $::env(TAP_CANDIDATES)]
set names [split [string trim [read $handle]] \n]
close $handle
set out [open $::env(TAP_SLACK) w]
puts $out "# setup slack at SS at the driver of each candidate net, ps"
set count 0
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "FAIL tap_slack: no net $name"
        exit 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "FAIL tap_slack: net $name has [llength $drivers] driver pins"
        exit 1
    }
    set slack [get_property [lindex $drivers 0] slack_max]
    if {$slack eq ""} {
        set slack INF
    }
    puts $out "slack $name $slack"
    incr count
}
close $out
puts "tap_slack: $count candidate nets timed"
