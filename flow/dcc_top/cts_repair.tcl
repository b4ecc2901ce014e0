# Clock tree repair

# Time against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree exists, so they are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the delay cells for hold repair
# The platform bars every xp cell, the HB delay cells among them, and hold
# repair then builds long chains of BUFx2.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Repair setup and hold
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report the slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
