# Final stage on the recovered top

# Record slack of the extracted layout as it is handed over
source [file join [file dirname [info script]] hold_record.tcl]
write_slacks $::env(REPORTS_DIR)/hold_final.txt slack_min
write_slacks $::env(REPORTS_DIR)/setup_final.txt slack_max
