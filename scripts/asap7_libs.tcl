# ASAP7 Liberty by corner

# List the RVT, LVT and SLVT cell libraries of one corner (SS, TT or FF).
# The flow's dated sets are taken, which leaves out the later FF copy of the
# SIMPLE group.
proc asap7_libs {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]
            if {[llength $found] != 1} {
                error "expected one $group $vt library at $corner, found [llength $found]"
            }
            lappend libs [lindex $found 0]
        }
    }
    return $libs
}
