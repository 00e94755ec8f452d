# Extraction of the routed design

# Extract the design as sign-off does and read the result. The router's own
# extraction read about 5% more wire capacitance than sign-off's with the same
# rules, and up to 66 ps of setup and 26 ps of hold apart at single
# endpoints, so the layout goes through DEF to OpenROAD's extraction.
set ::rc_extract_script [file join [file dirname [file normalize [info script]]] rc_extract.tcl]

proc extract_routed {spef_file} {
    set def_file [file rootname $spef_file]_extract.def
    write_def $def_file
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    exec env RC_EXTRACT_DEF=$def_file RC_EXTRACT_SPEF=$spef_file \
        openroad -no_init -no_splash -threads $threads -exit $::rc_extract_script >@ stdout 2>@ stderr
    file delete $def_file
    read_spef $spef_file
    puts "extraction: $spef_file read"
}
