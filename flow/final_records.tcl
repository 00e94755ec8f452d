# Final extraction and endpoint records

# Extract the final layout as sign-off does, in place of the stock report's
# extraction, so that the SPEF and the timing after it are sign-off's
source [file join [file dirname [info script]] extraction.tcl]
extract_routed [file join $::env(RESULTS_DIR) 6_final.spef]

# Write the worst slack of every endpoint of one corner, in ps
proc write_endpoint_slacks {file_name side scene} {
    set report_file $file_name.rpt
    report_checks -path_delay $side -scenes $scene -group_path_count 100000000 -endpoint_path_count 1 \
        -format end -digits 2 > $report_file
    set worst {}
    set handle [open $report_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
    }
    close $handle
    file delete $report_file
    if {![dict size $worst]} {
        error "endpoint records: no endpoint read from the $side report of $scene"
    }
    set handle [open $file_name w]
    puts $handle "# pin [expr {$side eq {max} ? {slack_max} : {slack_min}}] ps"
    dict for {pin slack} $worst {
        puts $handle "$pin $slack"
    }
    close $handle
    puts "endpoint records: [dict size $worst] endpoints written to $file_name"
}

# Record slack in sign-off's functional mode: setup at the slow corner and
# hold at the fast one, for the comparison with sign-off
proc write_final_records {} {
    set ::clock_tree_built 1
    foreach sdc $::env(FINAL_RECORD_SDC) {
        uplevel #0 [list source $sdc]
    }
    set_propagated_clock [all_clocks]
    write_endpoint_slacks [file join $::env(REPORTS_DIR) endpoints_setup_SS.txt] max slow
    write_endpoint_slacks [file join $::env(REPORTS_DIR) endpoints_hold_FF.txt] min fast
}
