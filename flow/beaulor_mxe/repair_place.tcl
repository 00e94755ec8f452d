# Placement timing repair

# Repair setup after the design repair and before detailed placement,
# which legalizes the new and resized cells
repair_timing_helper -setup
report_worst_slack -max
report_tns
