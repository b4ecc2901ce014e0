# Setup repair before legalization
estimate_parasitics -placement
repair_timing_helper -setup

# Repair slew and capacitance again
# Setup repair resizes and moves drivers of the long nets that cross the lane
# columns, and in run top_02 left a broadcast net to four lanes unbuffered
# (2,177 ps of slew).
repair_design_helper

# Report the slack
report_worst_slack -max -digits 1
report_tns -digits 1
