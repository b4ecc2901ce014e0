# Lane flow settings
LANE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LANE_ROOT := $(abspath $(LANE_FLOW_DIR)/../..)
LANE_KIT = $(FLOW_HOME)/platforms/asap7

# Design
export DESIGN_NAME = dcc_lane
export DESIGN_NICKNAME = dcc_lane
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(LANE_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(LANE_ROOT)/constraints/dcc_lane.sdc

# Clock
# The lane is placed and repaired at 940 ps, 40 ps under the sign-off period.
export LANE_PERIOD_PS = 940
export PERIOD = $(LANE_PERIOD_PS)
export ABC_CLOCK_PERIOD_IN_PS = $(LANE_PERIOD_PS)
export LANE_SDC = $(SDC_FILE)
export LANE_FLOW_DIR

# Macros
LANE_MACROS = fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(LANE_KIT)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(LANE_KIT)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export LANE_SYNTH_DONT_USE = *_ASAP7_75t_SL
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(LANE_FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export LANE_CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export LANE_FLOORPLAN = $(WORK_HOME)/floorplan/dcc_lane_floorplan.tcl
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LANE_FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW_DIR)/pdn_finish.tcl

# Placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(LANE_FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(LANE_FLOW_DIR)/release_blockages.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW_DIR)/place_report.tcl
export TNS_END_PERCENT = 100

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(LANE_FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 5
# Keep leaf clusters local
# In run 10 a leaf net of 16 beat registers spread over 42 um of the west gap,
# driven from the far side of the western SRAM; on the global route estimate
# its wire took 73 ps and 221 ps of slew, and the beat registers were clocked
# 138 ps after the window registers they feed. Leaves of 16 registers still
# ran their clock pins up to 84 ps of slew at SS on the routed lane (run
# lane_16, against 60 ps allowed at TT): a BUFx24 drove 16 staging registers
# in u_decode through 19.9 fF of extracted wire and vias. Leaves now hold at
# most 10 registers within 15 um.
export CTS_CLUSTER_DIAMETER = 15
export CTS_CLUSTER_SIZE = 10

# Global route
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/global_route_report.tcl
# Route the most critical fifth of the nets first, on layers chosen by their
# resistance. Run lane_12 read -266.5 ps on the global route estimate of the
# stock global route against +2.8 ps placed: its worst nets ran on M2 and M3
# with three to five times their placement estimate of wire, at up to 305 ps
# of slew. With these two options the same clock tree database read -63.3 ps
# (TNS -3,160.7 ps against -41,162.8 ps) at the same total wire length
# (runs/lane_12_detours.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
  -critical_nets_percentage 20 -resistance_aware
# Repair after global route stays off. On the global route estimate the lane
# read -45.9 ps at 940 ps, which repair had not moved after 340 passes in run
# 10, and setup reads 20 to 45 ps better once routed and extracted.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
# A route that has not converged by its 30th pass ends there and is read from
# its DRC report. Run 10 stood at 255 to 244 violations from its fifth pass
# to its eighth, at about 5 minutes a pass, against the router's limit of 64.
export DETAILED_ROUTE_END_ITERATION = 30

# ECO
# The ECO (flow/common/eco.tcl) reads the lane's constraints and global route
# settings, whose layers the detailed route keeps.
export ECO_SDC = $(LANE_SDC)
export ECO_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/global_route.tcl
# Threshold swaps stop at 20% SLVT cells, a few points under the 28% limit,
# so that the 1.06 GHz ECO still has room. Cells on failing paths whose output
# slew is over 80 ps, about twice that of a well-driven net here, are upsized.
export ECO_SLVT_LIMIT = 20
export ECO_UPSIZE_SLEW = 80
# Slew and load repair work to 304 ps, 5% under the cells' 320 ps limit, for
# the wire that the route after repair lays on the nets the ECO changes.
export ECO_SLEW_TARGET_PS = 304
# Nets still over the slew limit after repair get a chain of buffers, one
# for every 8 loads.
export ECO_SLEW_GROUP = 8
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_R
# First pass: three swap rounds, then one upsizing round if paths still
# fail; then slew and load repair, and hold repair, with only new and resized
# cells' nets routed again. In run lane_13 three swap rounds took the lane
# from -111.5 ps to +0.4 ps at 0.940 ns on its extracted wires. Its earlier
# tries had written the database after extracting it, which took the patches
# off every routed wire: the detailed route after 3 upsized cells and 24 hold
# buffers then found 1,547,588 violations in its first pass, and the swaps
# alone failed the kit's DRC deck (flow/common/eco_extract.tcl).
export ECO_ROUNDS = vt vt vt size
export ECO_DESIGN = 1
export ECO_HOLD = 1
# The second pass swaps thresholds again on the first pass's route. On run
# lane_13's route the first pass's 79 slew buffers, 44 resized cells, 35 hold
# buffers and 246 routed nets took setup from +0.4 ps to -18.7 ps. It also
# repairs slew, load and hold on the extracted wires of that route: in run
# lane_14 the first pass's hold buffers, timed on placement estimates, left
# -6.1 ps at FF, and 52 pins stayed over the slew limit at SS.
export ECO_FINAL_ROUNDS = vt vt vt
export ECO_FINAL_DESIGN = 1
export ECO_FINAL_HOLD = 1
# The 1.06 GHz revision times its ECO 10 ps under the revision's 943 ps, as
# the base revision is placed 40 ps under its own, with the port budgets at
# 943 ps.
ifeq ($(FLOW_VARIANT),1g06)
export ECO_PERIOD_PS = 933
export ECO_BUDGET_PERIOD_PS = 943
endif

# Reports
export SKIP_REPORT_METRICS = 1
