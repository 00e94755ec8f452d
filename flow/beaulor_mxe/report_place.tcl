# Placed top report

# Load the slow corner, the tile's slow view and the placed database
foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*]] {
    read_liberty $lib
}
read_liberty $::env(TOP_VIEWS)/mxe_tile_SS.lib
read_db $::env(DB)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report setup at the slow corner
report_wns -digits 1 > $::env(REPORT)
report_tns -digits 1 >> $::env(REPORT)
report_worst_slack -max -digits 1 >> $::env(REPORT)
report_worst_slack -min -digits 1 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
report_design_area >> $::env(REPORT)

# Write the placed DEF for checks and early sign-off
write_def $::env(DEF)
puts "report: [file tail $::env(DEF)] written"
