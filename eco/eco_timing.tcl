# Timing of the paths that the change made

source [file join [file dirname [info script]] .. scripts asap7_libs.tcl]

set corner $::env(ECO_CORNER)
foreach lib [asap7_libs $corner] {
    read_liberty $lib
}
read_liberty $::env(TOP_VIEWS)/mxe_tile_${corner}.lib
read_verilog $::env(ECO_NETLIST)
link_design beaulor_mxe
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# Collect the patched endpoints and the spare flops that now hold registers
source $::env(ECO_PATCH)
set ends {}
set flops {}
foreach entry $eco_spares {
    lassign $entry spare kind label pins
    if {$kind eq "sdfh"} {
        lappend ends [get_pins $spare/D] [get_pins $spare/SI]
        lappend flops [get_cells $spare]
    }
}
foreach entry $eco_changed {
    lappend ends [get_pins "[lindex $entry 0]/D"]
}

# Report the worst path into and out of the change
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set kind [expr {$corner eq "FF" ? "hold" : "setup"}]
foreach {label options} [list to [list -to $ends] from [list -from $flops]] {
    set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "FAIL eco_timing: no path $label the change at $corner"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "figure: eco_%s_%s_%s_ps %.1f" $kind $label $corner [get_property $path slack]]
    puts "eco_timing: worst $kind path $label the change at $corner ends at [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay $delay {*}$options -digits 1 -fields {fanout cap slew}
}
puts "eco_timing: $kind at $corner reported"
