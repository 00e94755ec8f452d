# Slack records

# Count register inputs under a hold margin by instance group and pin
proc hold_misses_by_group {stage margin} {
    set misses {}
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
            set name [get_full_name $pin]
            regsub {\[.*$|\$.*$} [file rootname [string map {/ .} $name]] {} prefix
            set key "[join [lrange [split $prefix .] 0 end-1] .].*/[lindex [split $name /] end]"
            dict incr misses $key
        }
    }
    puts "$stage: endpoints under the hold margin, by group"
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $misses] {
        puts [format "%s: %6d %s" $stage $count $key]
    }
}

# Write the worst hold (slack_min) or setup (slack_max) slack of every
# register input and tile input, in ps
proc write_slacks {file_name property} {
    set pins [concat [all_registers -data_pins] [get_pins -quiet */in_*]]
    set handle [open $file_name w]
    puts $handle "# pin $property ps"
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF"} {
            puts $handle "[get_full_name $pin] [format %.2f $slack]"
        }
    }
    close $handle
    puts "slack record: [llength $pins] pins written to $file_name"
}
