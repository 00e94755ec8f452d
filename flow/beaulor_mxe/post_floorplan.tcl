# Floorplan additions

# Clear the monitor keep-out, then swap the top's flops for scan flops
source [file join [file dirname [info script]] keepout.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# Apply the layout tool's own settings, which the database keeps
source $::env(TOP_LAYOUT_TOOL_SCRIPT)
