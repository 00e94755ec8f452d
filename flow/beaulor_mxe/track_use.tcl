# M6 track use over the tile rows

# Route a placed top globally in a session of its own, allowing overflow,
# so that the use is seen before the flow's own global route. A routed
# database keeps its own guides.
read_db $::env(DB)
if {![grt::have_routes]} {
    source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
    global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/track_use_congestion.rpt -verbose
}

# Count the M6 guides that cross the middle of each tile
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set pitch [ord::dbu_to_microns [$m6 getPitch]]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
    }
}
set report [open $::env(REPORT) w]
foreach tile [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles] {
    set box [$tile getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set used 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        foreach guide [$net getGuides] {
            set shape [$guide getBox]
            if {[$guide getLayer] eq $m6 && [$shape xMin] <= $middle && [$shape xMax] >= $middle
                && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                incr used
            }
        }
    }
    set tracks [expr {int([ord::dbu_to_microns [$box dy]] / $pitch)}]
    puts $report [format "%-32s %5d of %5d M6 tracks (%.0f%%)" [string map {\\ {}} [$tile getName]] $used $tracks \
        [expr {100.0 * $used / $tracks}]]
}
close $report
puts "track use: $::env(REPORT) written"
