# Leakage power of one level at TT

source [file join [file dirname [info script]] asap7_libs.tcl]

# Read the typical corner and the netlist
# Hardened blocks have no Liberty here, so they link as empty boxes and add
# no leakage to the level's own.
foreach lib [asap7_libs TT] {
    read_liberty $lib
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)

# Report power by group, whose leakage does not depend on activity
puts "leakage: report of $::env(LEAKAGE_TOP)"
report_power -digits 6
