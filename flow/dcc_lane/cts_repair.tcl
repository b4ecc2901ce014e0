# Clock tree repair

# Time against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree exists, so they are read again.
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by clock leaf
# Scan paths between staging registers on different leaves missed hold by
# up to 67.4 ps at FF in run lane_11 (flow/common/scan_restitch.tcl).
source $::env(LANE_FLOW_DIR)/../common/scan_restitch.tcl
restitch_chains_by_leaf 0 4
estimate_parasitics -placement

# Repair slew and load on the new scan links
# A link now joins neighbours on a leaf, but the first flop of each leaf run
# can lie far from the last of the run before, and a scan flop drives it from
# its QN alone: run lane_13 signed off with 349 pins over the slew limit at
# SS, the worst a scan input at 1.27 ns (u_unpack.block_start[8]).
repair_design
estimate_parasitics -placement

# Free the delay cells for hold repair
# The platform bars every xp cell, the HB delay cells among them, so hold
# repair built chains of about five BUFx2 on each in_ bit. Run 9 put 3,000 of
# them in the west gap, whose routing then overflowed.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Repair setup and hold
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report the slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
