# Final stage on the recovered tile

# Extract the layout as it is handed over, and record slack in sign-off's
# functional mode
source [file join [file dirname [info script]] .. final_records.tcl]
write_final_records
