# Top flow settings
TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR

# Design
export DESIGN_NAME = dcc_top
export DESIGN_NICKNAME = dcc_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_ROOT)/constraints/dcc_top.sdc
export TOP_SDC = $(SDC_FILE)

# Clock
# The top is placed and repaired at 940 ps, 40 ps under the sign-off period,
# with the port budgets still taken at 980 ps.
export PERIOD = 940
export BUDGET_PERIOD = 980
export ABC_CLOCK_PERIOD_IN_PS = $(PERIOD)

# Lane views
# The lane is a black box here. Its LEF and Liberty come from the lane's flow.
TOP_LANE_VIEWS ?= $(TOP_ROOT)/build/flow/dcc_lane/results/asap7/dcc_lane/base
export TOP_LANE_LEF = $(TOP_LANE_VIEWS)/dcc_lane.lef
export TOP_LANE_SLOW_LIB = $(TOP_LANE_VIEWS)/dcc_lane_slow.lib
export TOP_LANE_FAST_LIB = $(TOP_LANE_VIEWS)/dcc_lane_fast.lib
export ADDITIONAL_LEFS = $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(TOP_LANE_SLOW_LIB)
export ADDITIONAL_GDS = $(TOP_LANE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_LANE_FAST_LIB)

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export TOP_SYNTH_DONT_USE = *_ASAP7_75t_SL
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TOP_FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export TOP_CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The outline follows from the lane's abstract (flow/dcc_top/floorplan.py).
export TOP_OUTLINE = $(WORK_HOME)/floorplan/dcc_top_outline.tcl
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/dcc_top_lanes.tcl
export POST_MACRO_PLACE_TCL = $(WORK_HOME)/floorplan/dcc_top_keepouts.tcl
export IO_CONSTRAINTS = $(WORK_HOME)/floorplan/dcc_top_pins.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_check.tcl

# Scan
# The flop swap is the lane's, which fits any level with scan_en and test_mode.
# Chains are stitched after the placement with pins, because chain nets from
# the placement without pins tie the port and broadcast registers to arbitrary
# places and pull them out of their strips.
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/dcc_lane/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# Placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.45
# Pad every cell for pin access
# Without padding the collect block of the east strip stood at 57 to 75% in
# 20 um bins after the tree's hold and tree buffers, and the first detailed
# route pass ended at 17,000 to 26,000 violations, mostly on M2 and M3
# (runs top_11 and top_15). Two sites a side in global placement spread the
# block, and one site a side in every legalization keeps a gap beside each
# cell, the buffers of the tree stage too.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
# Repeaters that repair puts over a lane move to the channel rows, up to
# 31 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 150}
export TNS_END_PERCENT = 100
# Keep the placer's buffering virtual
# By default the placer keeps the buffers of its first timing-driven round,
# inserted at 63% overflow while the cells still stand in a heap. In run 4
# such trees took 30 of the west broadcast bits through the south strip, one
# of them 470 um east, and left them at -332.1 ps; repair after placement
# buffers the nets on the spread placement instead.
export GPL_KEEP_OVERFLOW = 0

# Clock tree
# The lanes are taken off the clock net before the tree is built and tapped
# back onto it early by their insertion delay (cts_setup.tcl, cts_repair.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 5
# Clock leaves (flow/dcc_top/clock_leaves.tcl): at most this many registers
# within this span (um) a leaf, driven by a copy of their clock gate or by a
# buffer.
export TOP_CLOCK_LEAF_LIMIT = 16
export TOP_CLOCK_LEAF_SPAN = 40
export TOP_CLOCK_LEAF_GATE = ICGx4_ASAP7_75t_L
export TOP_CLOCK_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_CLOCK_SINK_BUFFER = BUFx6f_ASAP7_75t_L
export TOP_LANE_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
# Build the tree of LVT buffers, 100 um apart, on compact clusters
# With the stock settings the tree took 9 to 10 RVT buffers about 30 um apart
# from the root to each leaf cluster, and clusters of clock gates up to 523 um
# across; the register median was 1,006.5 ps at SS (run top_11).
# The tree builder takes the first buffer of the list at every level, so a
# list headed by BUFx24 made all 2,296 tree buffers BUFx24, 143 of them in the
# collect block's bin that held 670 of run top_16's 725 router violations. A
# BUFx12f tree, with BUFx6f at the sinks, kept insertion and skew and met hold
# before the ECO on a copy of that placement (run top_16t3).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -distance_between_buffers 100 -sink_clustering_size 8 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 40

# Global route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# Route the most critical fifth of the nets first, on layers chosen by their
# resistance, as in the lane, where the two options took the global route
# estimate from -266.5 ps to -63.3 ps on one clock tree database (run lane_12).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 20 -resistance_aware
# Repair after global route stays off. On the global route of run top_13 one
# inverter drove four lanes' cfg_ pins through 128.9 fF at 704 ps of slew
# (-189.2 ps), which placement estimates had not seen, but the flow's repair
# after global route stopped on GRT-0183 (heap underflow in the maze route of
# core_reset_n[0]) in the same run.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
# The top's route ends after its sixth pass (the router runs passes 0 to 5
# for an end iteration of 5), converged or not: on 14 threads those passes
# take 3 h 45 min (run top_16), and a longer route leaves no time in a working
# session for the ECO, the GDS and the sign-off run behind it. Violations
# left are a listed miss. The ECO's detailed route (flow/common/eco.tcl)
# takes the same limit.
# The router takes its layers from set_routing_layers, which
# detail_route.tcl sets back to M2 to M7, since the global route ran with M8
# in its range (global_route.tcl).
export DETAILED_ROUTE_END_ITERATION = 5
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_route.tcl

# ECO
# The ECO of the lane (flow/common/eco.tcl) serves the top, with its own
# constraints, global route settings and detailed route settings (M2 to
# M7). Threshold swaps stop at 20% SLVT cells, as in the lane.
export ECO_SDC = $(TOP_SDC)
export ECO_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export ECO_SLVT_LIMIT = 20
export ECO_UPSIZE_SLEW = 80
# Slew and load repair work to 304 ps, 5% under the cells' 320 ps limit, for
# the wire that the route after repair lays on the nets the ECO changes.
export ECO_SLEW_TARGET_PS = 304
# Nets still over the slew limit after repair get a chain of buffers, one
# for every 8 loads.
export ECO_SLEW_GROUP = 8
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_R
export ECO_ROUNDS = vt vt vt size
export ECO_DESIGN = 1
export ECO_HOLD = 1
export ECO_FINAL_ROUNDS = vt vt vt
export ECO_FINAL_DESIGN = 1
export ECO_FINAL_HOLD = 1

# Reports
export SKIP_REPORT_METRICS = 1
