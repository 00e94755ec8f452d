# Clock balance between the strip and the tiles

# Compare each tile's clock pin arrival, plus the tile's own insertion delay
# at SS from its Liberty view, with the mean arrival at the strip's clk
# registers
set strip_arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
        lappend strip_arrivals $arrival
    }
}
if {![llength $strip_arrivals]} {
    error "tile clock: no strip register has a clk arrival"
}
set strip_mean [expr {[tcl::mathop::+ {*}$strip_arrivals] / [llength $strip_arrivals]}]
puts [format "tile clock: strip registers %.1f ps mean, %.1f to %.1f ps" $strip_mean \
    [tcl::mathfunc::min {*}$strip_arrivals] [tcl::mathfunc::max {*}$strip_arrivals]]

set record [open $::env(TOP_VIEWS)/mxe_tile_latency.txt]
set insertion ""
foreach line [split [read $record] "\n"] {
    if {[lindex $line 0] eq "SS"} {
        set insertion [lindex $line 2]
    }
}
close $record
if {$insertion eq ""} {
    error "tile clock: no SS line in $::env(TOP_VIEWS)/mxe_tile_latency.txt"
}
foreach tile [get_cells -hierarchical -filter "ref_name == mxe_tile" *] {
    set arrival [get_property [get_pins [get_full_name $tile]/clk] arrival_max_rise]
    puts [format "tile clock: %-30s pin %6.1f ps, registers %6.1f ps, %+6.1f ps from the strip" \
        [get_full_name $tile] $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $strip_mean}]]
}
