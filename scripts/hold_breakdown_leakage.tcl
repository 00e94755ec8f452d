# Leakage of each cell of one level at TT

# Load the level as the Vt mix check does, spare inputs held low
source [file join [file dirname [info script]] leakage.tcl]

# Write each leaf cell's leakage in W
set scene [lindex [sta::scenes] 0]
set out [open $::env(HOLD_OUT).part w]
set count 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(LEAKAGE_BLOCK)} {
        continue
    }
    set power [sta::instance_power $cell $scene]
    puts $out [format "leakage\t%s\t%s\t%.6e" [get_full_name $cell] [get_property $cell ref_name] [lindex $power 2]]
    incr count
}
puts $out "done"
close $out
file rename -force $::env(HOLD_OUT).part $::env(HOLD_OUT)
puts "hold_breakdown_leakage: $count cells written to $::env(HOLD_OUT)"
