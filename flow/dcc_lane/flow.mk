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
  $(addprefix $(LANE_ROOT)/flow/common/,eco_extract.tcl eco.tcl eco.mk)
LANE_FINAL_INPUTS := $(LANE_STAMPS)/eco.sum
LANE_1G06_INPUTS := $(LANE_STAMPS)/final.sum \
  $(addprefix $(LANE_ROOT)/flow/common/,eco_extract.tcl eco.tcl eco.mk)

.PHONY: synth floorplan place cts grt route eco final lane-1g06 lane-clean lane-force
synth: $(LANE_STAMPS)/synth.done
floorplan: $(LANE_STAMPS)/floorplan.done
place: $(LANE_STAMPS)/place.done
cts: $(LANE_STAMPS)/cts.done
grt: $(LANE_STAMPS)/grt.done
route: $(LANE_STAMPS)/route.done
eco: $(LANE_STAMPS)/eco.done
final: $(LANE_STAMPS)/final.done
lane-1g06: $(LANE_STAMPS)/1g06.done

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
$(eval $(call lane_stage_sum,1g06,$(LANE_1G06_INPUTS),$(LANE_STAMPS)/final.done,ECO))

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

# Timing ECO on the routed database (flow/common/eco.mk)
$(LANE_STAMPS)/eco.done: $(LANE_STAMPS)/eco.sum
	$(call eco_passes,$(ORFS_LANE),5_route,$(LANE_RESULTS))
	@touch $@

# Final report and GDS
$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.sum
	$(ORFS_LANE) do-6_final.sdc do-6_report do-gds
	@touch $@

# 1.06 GHz revision
# A timing ECO on the base revision's final database, in a flow variant of
# its own, with the period and port budgets of the ECO section of config.mk.
# Pins, outline and the clock tree stay as in the base revision
# (signoff/dcc_lane_1g06.toml).
LANE_1G06_RESULTS := $(LANE_WORK)/results/asap7/dcc_lane/1g06
ORFS_LANE_1G06 = $(ORFS_LANE) FLOW_VARIANT=1g06
$(LANE_STAMPS)/1g06.done: $(LANE_STAMPS)/1g06.sum
	mkdir -p $(LANE_1G06_RESULTS)
	cp $(LANE_RESULTS)/6_final.odb $(LANE_1G06_RESULTS)/6_base.odb
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_1G06_RESULTS)/6_base.sdc
	$(call eco_passes,$(ORFS_LANE_1G06),6_base,$(LANE_1G06_RESULTS))
	cp $(LANE_1G06_RESULTS)/6_1_fill.sdc $(LANE_1G06_RESULTS)/6_final.sdc
	$(ORFS_LANE_1G06) do-6_report do-gds
	@touch $@

lane-clean:
	rm -rf $(LANE_STAMPS)
