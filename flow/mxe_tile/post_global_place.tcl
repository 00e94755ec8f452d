# After global placement: the spare cells, then the scan chains, which take
# the spare flops in with the rest
set hook_dir [file dirname [info script]]
source [file join $hook_dir .. spare_cells.tcl]
source [file join $hook_dir scan_stitch.tcl]
