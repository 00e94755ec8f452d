# Placed tile report

# Load the slow corner and the placed database
foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*]] {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report setup at the slow corner
report_wns -digits 1 > $::env(REPORT)
report_tns -digits 1 >> $::env(REPORT)
report_worst_slack -max -digits 1 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_design_area >> $::env(REPORT)

# Count the scan enable tree
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set direct 0
set buffered 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[$pin getNet] eq $enable_net} {
        incr direct
    } else {
        incr buffered
    }
}
set report [open $::env(REPORT) a]
puts $report "scan_en: [llength [$enable_net getITerms]] pins on the port net, $direct scan flops on it, $buffered behind buffers"
close $report

# Write the placed DEF for checks and early sign-off
write_def $::env(DEF)
puts "report: [file tail $::env(DEF)] written"
