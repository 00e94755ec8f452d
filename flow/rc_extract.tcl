# Extraction of a routed level

# Read the routed level from its DEF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RC_EXTRACT_DEF)

# Give each cut layer the via resistance of the platform's RC settings.
# The technology LEF has none, and the extraction reads vias from it.
set source [open $::env(SET_RC_TCL)]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL"} {
            error "rc_extract: no cut layer $layer in the technology"
        }
        $cut setResistance [expr {$kilohms * 1000.0}]
        puts "rc_extract: $layer [format %.1f [expr {$kilohms * 1000.0}]] ohm a cut"
    }
}
close $source

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RC_EXTRACT_SPEF)
puts "rc_extract: $::env(RC_EXTRACT_SPEF) written"
