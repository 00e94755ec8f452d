# Placed design check for CI

source [file join [file dirname [info script]] asap7_libs.tcl]

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "flow_check: FAIL $text"
}

# Read the kit, the block views and the placed design
foreach lef $::env(FLOW_CHECK_LEFS) {
    read_lef $lef
}
foreach lib [concat [asap7_libs SS] $::env(FLOW_CHECK_BLOCK_LIBS)] {
    read_liberty $lib
}
read_def $::env(FLOW_CHECK_DEF)
set block [ord::get_db_block]

# Read the constraints between markers, so the wrapper can read their warnings
puts "flow_check: constraints begin"
foreach sdc $::env(FLOW_CHECK_SDC) {
    read_sdc $sdc
}
puts "flow_check: constraints end"

# Report endpoints without constraints
# Outputs without an output delay are left to the endpoint check, because a
# path delay bound on its own constrains them.
puts "flow_check: setup check begin"
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -multiple_clock
puts "flow_check: setup check end"

# Check the macros against the core and each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}
puts "flow_check: [llength $macros] macros checked against the core and each other"

# Check the legality of every cell
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    puts "flow_check: check_placement passed"
}

# Check that every supply pin is on a supply net
set supply_pins 0
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins on no supply net"
}
if {$supply_pins == 0} {
    fail "no supply pins found"
}
puts "flow_check: $supply_pins supply pins, $open_pins unconnected"

puts "flow_check: $failures failures in the session"
puts "flow_check: done"
