# Top flow targets
#
# The lane is read as a hardened block from the lane's flow. Give TOP_LANE_VIEWS
# another folder to place the top against other lane views.

TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_DIR)/../..)
TOP_WORK ?= $(TOP_ROOT)/build/flow/dcc_top
# Thread counts of the recorded runs (runs/runs.csv): 8 threads up to global
# route, 14 for the detailed route and the ECO, which take 28 to 34 GB there.
TOP_CORES ?= 8
TOP_ROUTE_CORES ?= 14
TOP_LANE_VIEWS ?= $(TOP_ROOT)/build/flow/dcc_lane/results/asap7/dcc_lane/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/dcc_top/base
TOP_CONFIG := $(TOP_DIR)/config.mk
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_LANE_VIEWS=$(TOP_LANE_VIEWS)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-no-eco top-final top-check top-picture

# Synthesis with the lane as a black box
top-synth:
	$(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth

# Lane placement, pin edges, taps and grid
top-floorplan:
	$(PYTHON_EXE) $(TOP_DIR)/floorplan.py --lef $(TOP_LANE_VIEWS)/dcc_lane.lef \
	  --outline $(TOP_WORK)/floorplan/dcc_top_outline.tcl \
	  --lanes $(TOP_WORK)/floorplan/dcc_top_lanes.tcl \
	  --keepouts $(TOP_WORK)/floorplan/dcc_top_keepouts.tcl \
	  --pins $(TOP_WORK)/floorplan/dcc_top_pins.tcl
	$(ORFS_TOP) do-floorplan

# Placement and repair
top-place:
	$(ORFS_TOP) do-place

# Clock tree and its repair
top-cts:
	$(ORFS_TOP) do-cts

# Global route
top-grt:
	$(ORFS_TOP) do-5_1_grt

# Detailed route, antenna repair and filler cells
top-route:
	$(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed top (flow/common/eco.mk)
top-eco:
	$(call eco_passes,$(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_CORES),5_route,$(TOP_RESULTS))

# The routed top as the final stage's input, with the ECO left out: the
# platform's fill step, which has no metal fill on this kit, copies
# 5_route.odb as 6_1_fill.odb. The whole build (top-build) runs the ECO.
top-no-eco:
	rm -f $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc
	$(ORFS_TOP) do-6_1_fill do-6_1_fill.sdc

# Final report and GDS, on the ECO's 6_1_fill.odb
top-final:
	$(ORFS_TOP) do-6_final.sdc do-6_report do-gds

# Floorplan and scan targets on the placed top
top-check:
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/check_floorplan.py $(TOP_RESULTS)/3_place.odb

# Placement picture for the run records
top-picture:
	$(PYTHON_EXE) $(TOP_DIR)/picture.py $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/3_place.png
