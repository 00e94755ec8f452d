# Macro views for integration

# Load one corner only, the kit's cells and the tile's view of that corner
set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(TILE_VIEWS)/mxe_tile_${corner}.lib
read_db $::env(TOP_DB)

# Read the functional constraints without their driving cells, which the
# model would otherwise count into every arc
set kept {}
foreach file $::env(TOP_SDC) {
    set source [open $file]
    lappend kept {*}[lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
    close $source
}
set filtered [file join $::env(VIEW_DIR) beaulor_mxe_views.sdc]
set sink [open $filtered w]
puts $sink [join $kept "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# Time with the routed parasitics
read_spef $::env(TOP_SPEF)
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set lib_file [file join $::env(VIEW_DIR) beaulor_mxe_${corner}.lib]
write_timing_model -library_name beaulor_mxe_[string tolower $corner] $lib_file
puts "handoff: $lib_file written"

# Write the abstract once, in the last session
if {$corner eq "FF"} {
    set lef_file [file join $::env(VIEW_DIR) beaulor_mxe.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file
    puts "handoff: $lef_file written"
}
