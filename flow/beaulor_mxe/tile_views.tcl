# Tile views for the top

# Load one corner only, so that every arc of the model comes from it
set corner $::env(VIEW_CORNER)
foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]] {
    read_liberty $lib
}
read_db $::env(TILE_DB)

# Read the tile's constraints without their driving cells, because the
# model would otherwise count the slow buffer's delay into every input arc.
set source [open $::env(TILE_SDC)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}]
set filtered [file join $::env(VIEW_DIR) mxe_tile_views.sdc]
set sink [open $filtered w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $filtered
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the timing model
set lib_file [file join $::env(VIEW_DIR) mxe_tile_${corner}.lib]
write_timing_model -library_name mxe_tile_placed_[string tolower $corner] $lib_file
puts "views: $lib_file written"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
    set lef_file [file join $::env(VIEW_DIR) mxe_tile.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file
    puts "views: $lef_file written"
}

# Label both views as estimates from the placed tile
set label "Placement-stage estimate of mxe_tile from [file tail $::env(TILE_DB)], before its clock tree and routing"
foreach {file open_comment close_comment} [list $lib_file "/* " " */" [file join $::env(VIEW_DIR) mxe_tile.lef] "# " ""] {
    if {![file exists $file]} {
        continue
    }
    set handle [open $file]
    set body [read $handle]
    close $handle
    if {[string first $label $body] >= 0} {
        continue
    }
    set handle [open $file w]
    puts $handle "$open_comment$label$close_comment"
    puts -nonewline $handle $body
    close $handle
}
