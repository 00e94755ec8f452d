# Leakage and spare power of one level at TT

source [file join [file dirname [info script]] asap7_libs.tcl]

# Read the typical corner and the netlist
# Hardened blocks have no Liberty here, so they link as empty boxes and add
# no leakage to the level's own.
foreach lib [asap7_libs TT] {
    read_liberty $lib
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)

# Read the function-mode constraints when clocks are wanted
if {[info exists ::env(LEAKAGE_SDC)]} {
    foreach sdc $::env(LEAKAGE_SDC) {
        read_sdc $sdc
    }
}

# Hold every spare pin constant but the flops' clocks
# The timer gives a tie cell's output the default input activity, so the
# spares' inputs would toggle and their leakage would be averaged over states
# that never occur. Every spare input is tied low or on the scan enable,
# which is low in function mode, and every output is open or on a scan chain.
set spares [get_cells -quiet spare_g*]
puts "leakage: spare cells [llength $spares]"
if {[llength $spares]} {
    set low {}
    set high {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $spares] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "CLK"} {
            lappend clock_pins $pin
        } elseif {$name eq "H"} {
            lappend high $pin
        } elseif {[get_property $pin direction] ne "internal"} {
            lappend low $pin
        }
    }
    set_power_activity -pins $low -density 0 -duty 0
    if {[llength $high]} {
        set_power_activity -pins $high -density 0 -duty 1
    }

    # Count the spare flops by clock frequency
    if {[info exists ::env(LEAKAGE_SDC)]} {
        set frequencies {}
        foreach pin $clock_pins {
            lassign [get_property $pin activity] density duty origin
            # A flop behind a clock gate sees the clock through the gate,
            # at the rate that the gate's enable lets through
            if {$origin eq "clock" || ($origin eq "propagated" && $density > 0)} {
                dict incr frequencies [format %.0f [expr {$density / 2e6}]]
            } else {
                puts "leakage: spare clock pin [get_full_name $pin] has no clock ($origin activity)"
            }
        }
        dict for {megahertz count} $frequencies {
            puts "leakage: spare flops $count at $megahertz MHz"
        }
    }
}

# Report power by group, and each spare's own
puts "leakage: report of $::env(LEAKAGE_TOP)"
report_power -digits 6
if {[llength $spares]} {
    puts "leakage: spare cells by instance"
    report_power -instances $spares -digits 6
}
puts "leakage: done"
