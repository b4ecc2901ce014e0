# Lane flow targets

LANE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LANE_ROOT := $(abspath $(LANE_DIR)/../..)
LANE_WORK ?= $(LANE_ROOT)/build/flow/dcc_lane
LANE_CORES ?= 8
LANE_STAMPS := $(LANE_WORK)/stamps
LANE_RESULTS := $(LANE_WORK)/results/asap7/dcc_lane/base
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# VERILOG_FILES and SDC_FILE on the command line replace the lane's own.
LANE_VERILOG := $(or $(VERILOG_FILES),$(sort $(wildcard $(LANE_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv)))
LANE_SDC_FILE := $(or $(SDC_FILE),$(LANE_ROOT)/constraints/dcc_lane.sdc)
LANE_CONFIG := $(LANE_DIR)/config.mk

ORFS_LANE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_CORES) \
  DONT_USE_CELLS='$(LANE_DONT_USE)'

# Stage inputs
LANE_SYNTH_INPUTS := $(LANE_VERILOG) $(LANE_SDC_FILE) $(LANE_DIR)/synth.tcl
LANE_FLOORPLAN_INPUTS := $(LANE_RESULTS)/1_2_yosys.v $(LANE_SDC_FILE) \
  $(addprefix $(LANE_DIR)/,floorplan.py floorplan.tcl scan_swap.tcl macros.tcl pins.tcl \
  pdn.tcl pdn_finish.tcl)
LANE_PLACE_INPUTS := $(LANE_STAMPS)/floorplan.sum \
  $(addprefix $(LANE_DIR)/,scan_stitch.tcl place_repair.tcl release_blockages.tcl \
  place_report.tcl stage_report.tcl)
LANE_CTS_INPUTS := $(LANE_STAMPS)/place.sum \
  $(addprefix $(LANE_DIR)/,cts_setup.tcl clock_gate_split.tcl cts_repair.tcl) \
  $(addprefix $(LANE_ROOT)/flow/common/,clock_gate_split.tcl scan_restitch.tcl)
LANE_GRT_INPUTS := $(LANE_STAMPS)/cts.sum \
  $(addprefix $(LANE_DIR)/,global_route.tcl global_route_report.tcl stage_report.tcl)
LANE_ROUTE_INPUTS := $(LANE_STAMPS)/grt.sum
LANE_ECO_INPUTS := $(LANE_STAMPS)/route.sum $(addprefix $(LANE_DIR)/,global_route.tcl) \
  $(addprefix $(LANE_ROOT)/flow/common/,eco_extract.tcl eco.tcl)
LANE_FINAL_INPUTS := $(LANE_STAMPS)/eco.sum

.PHONY: synth floorplan place cts grt route eco final lane-clean lane-force
synth: $(LANE_STAMPS)/synth.done
floorplan: $(LANE_STAMPS)/floorplan.done
place: $(LANE_STAMPS)/place.done
cts: $(LANE_STAMPS)/cts.done
grt: $(LANE_STAMPS)/grt.done
route: $(LANE_STAMPS)/route.done
eco: $(LANE_STAMPS)/eco.done
final: $(LANE_STAMPS)/final.done

# Print the shared sections of config.mk and those of one stage
# A section starts with a label after a blank line.
LANE_STAGE_SECTIONS := Synthesis|Floorplan|Placement|Clock tree|Global route|Detailed route|ECO|Finish
lane_config_section = awk '/^\# / && blank { section = substr($$$$0, 3) } { blank = ($$$$0 == "") } \
  section !~ /^($(LANE_STAGE_SECTIONS))$$$$/ || section ~ /^($(1))$$$$/' $(LANE_CONFIG)

# Rewrite a checksum only when it changes
# A stage reruns only when the content of its inputs changes. Its checksum
# covers its own scripts, the shared settings and its own section of config.mk,
# and the result of the stage before, so an edit that leaves a product
# unchanged stops there.
define lane_stage_sum
$(LANE_STAMPS)/$(1).sum: $(3) lane-force
	@mkdir -p $(LANE_STAMPS)
	@{ sha256sum $(2); $(call lane_config_section,$(4)); echo '$(LANE_DONT_USE) $(LANE_CORES)'; } \
	  | sed 's|$(LANE_ROOT)/||' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call lane_stage_sum,synth,$(LANE_SYNTH_INPUTS),,Synthesis))
$(eval $(call lane_stage_sum,floorplan,$(LANE_FLOORPLAN_INPUTS),$(LANE_STAMPS)/synth.done,Floorplan))
$(eval $(call lane_stage_sum,place,$(LANE_PLACE_INPUTS),$(LANE_STAMPS)/floorplan.done,Placement))
$(eval $(call lane_stage_sum,cts,$(LANE_CTS_INPUTS),$(LANE_STAMPS)/place.done,Clock tree))
$(eval $(call lane_stage_sum,grt,$(LANE_GRT_INPUTS),$(LANE_STAMPS)/cts.done,Global route))
$(eval $(call lane_stage_sum,route,$(LANE_ROUTE_INPUTS),$(LANE_STAMPS)/grt.done,Detailed route))
$(eval $(call lane_stage_sum,eco,$(LANE_ECO_INPUTS),$(LANE_STAMPS)/route.done,ECO))
$(eval $(call lane_stage_sum,final,$(LANE_FINAL_INPUTS),$(LANE_STAMPS)/eco.done,Finish))

# Synthesis
$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.sum
	$(ORFS_LANE) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# Floorplan, macros, taps and grid
$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.sum
	@mkdir -p $(LANE_WORK)/floorplan
	$(PYTHON_EXE) $(LANE_DIR)/floorplan.py \
	  --netlist $(LANE_RESULTS)/1_2_yosys.v \
	  --stat $(LANE_WORK)/reports/asap7/dcc_lane/base/synth_stat.txt \
	  --output $(LANE_WORK)/floorplan/dcc_lane_floorplan.tcl
	$(ORFS_LANE) do-floorplan
	@touch $@

# Placement with scan stitching
$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.sum
	$(ORFS_LANE) do-place
	@touch $@

# Clock tree, before global route
$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.sum
	$(ORFS_LANE) do-cts
	@touch $@

# Global route
$(LANE_STAMPS)/grt.done: $(LANE_STAMPS)/grt.sum
	$(ORFS_LANE) do-5_1_grt
	@touch $@

# Detailed route, antenna repair and filler cells
$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.sum
	$(ORFS_LANE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Timing ECO on the routed database
# It writes 6_1_fill.odb in place of the platform's fill step, which has no
# metal fill here and would copy 5_route.odb unchanged. The wires are
# extracted in a session of its own, which writes no database.
# The first pass takes every repair of the ECO section of config.mk and
# routes the nets it changes; the second swaps thresholds and repairs again on
# the first pass's route, since the first pass's buffers and new wires move
# setup and hold slack again.
LANE_ECO_PASS1 = ECO_INPUT=5_route ECO_OUTPUT=5_4_eco ECO_SPEF=5_4_eco_before.spef
LANE_ECO_PASS2 = ECO_INPUT=5_4_eco ECO_OUTPUT=6_1_fill ECO_SPEF=5_5_eco_before.spef \
  ECO_DESIGN='$$(ECO_FINAL_DESIGN)' ECO_HOLD='$$(ECO_FINAL_HOLD)' ECO_ROUNDS='$$(ECO_FINAL_ROUNDS)'
$(LANE_STAMPS)/eco.done: $(LANE_STAMPS)/eco.sum
	$(ORFS_LANE) $(LANE_ECO_PASS1) RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS_LANE) $(LANE_ECO_PASS1) RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS_LANE) $(LANE_ECO_PASS2) RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract run
	$(ORFS_LANE) $(LANE_ECO_PASS2) RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco run
	@touch $@

# Final report and GDS
$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.sum
	$(ORFS_LANE) do-6_final.sdc do-6_report do-gds
	@touch $@

lane-clean:
	rm -rf $(LANE_STAMPS)
