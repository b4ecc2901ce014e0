# Placement repair

# Repair setup before legalization
estimate_parasitics -placement
repair_timing_helper -setup

# Report the slack
report_worst_slack -max -digits 1
report_tns -digits 1
