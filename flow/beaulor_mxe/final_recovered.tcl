# Final stage on the recovered top

# Extract the layout as it is handed over
source [file join [file dirname [info script]] .. final_records.tcl]

# Record slack in the flow's mode for the margins
source [file join [file dirname [info script]] hold_record.tcl]
write_slacks $::env(REPORTS_DIR)/hold_final.txt slack_min
write_slacks $::env(REPORTS_DIR)/setup_final.txt slack_max

# Record slack in sign-off's functional mode
write_final_records
