# Netlist from a placed DEF

# Read the kit and the design
foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Write the netlist without supply pins
write_verilog $::env(NETLIST_OUT)
puts "netlist: [file tail $::env(NETLIST_OUT)] written from [file tail $::env(NETLIST_DEF)]"
