# Limber-DCC build

SHELL := /bin/bash
export TMPDIR := /tmp
SIGNOFF_OUT := build/signoff-runs

include flow/common/eco.mk
include flow/dcc_lane/flow.mk
include flow/dcc_top/flow.mk

# Keep each flow run whole under make -k (make signoff), so that a stage that
# fails ends its run and no later stage reads an old database.
ORFS_LANE += --no-keep-going
ORFS_TOP += --no-keep-going

.PHONY: ci model cases bench mutants lane-views early check

# Everything CI runs
ci: model bench mutants early check

# Reference model and lane schedule
model:
	python3 -m pytest -q tests
	python3 model/dcc_schedule.py

# Vectors of the testbench, from the model
cases:
	python3 tests/gen_cases.py

# Testbench on the RTL at both levels
bench:
	signoff run signoff/dcc_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/top-bench
	signoff run signoff/dcc_lane.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/lane-bench

# Mutants over all modules
# signoff 1.6d once failed to start its first bench run in CI, on a script it
# had just written ("prlimit: failed to execute ... Text file busy"). A run
# that fails with that message is run once more; any other failure, or a
# second one, fails the target.
MUTANTS_RUN = signoff run signoff/dcc_top.toml --only mutants --out $(SIGNOFF_OUT)/top-mutants
mutants:
	mkdir -p $(SIGNOFF_OUT)
	set -o pipefail; $(MUTANTS_RUN) 2>&1 | tee $(SIGNOFF_OUT)/mutants_try1.log || { \
	  grep -q 'Text file busy' $(SIGNOFF_OUT)/mutants_try1.log || exit 1; \
	  echo "mutants: the tool could not start its own bench script (Text file busy); second try"; \
	  $(MUTANTS_RUN); }

# Lane views, for the top
# Each corner is written in a session of its own, so that no view takes
# another corner's delays, from the constraints without the clock port's
# driving cell. LANE_VIEW_SOURCE names the stage: 3_place serves synthesis and
# the early check of the top, later stages its placement and timing.
LANE_VIEW_SOURCE ?= 3_place
LANE_VIEWS = $(ORFS_LANE) run RUN_SCRIPT=$(LANE_DIR)/views.tcl LANE_VIEW_SOURCE=$(LANE_VIEW_SOURCE)
LANE_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
lane-views: place
	$(LANE_VIEWS) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(LANE_VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(LANE_VIEWS) CORNERS=typical RUN_LOG_NAME_STEM=views_typical $(LANE_TYPICAL)

# Constraints and taps before routing
early: lane-views
	$(MAKE) top-synth
	signoff run signoff/dcc_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/lane-early
	signoff run signoff/dcc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/top-early

# Floorplan and scan targets of the placed lane
check: place
	python3 scripts/check_floorplan.py $(LANE_RESULTS)/3_place.odb
	mkdir -p $(SIGNOFF_OUT)
	! python3 scripts/check_floorplan.py $(LANE_RESULTS)/3_place.odb --config tests/cases/floorplan_bad_layers.mk > $(SIGNOFF_OUT)/floorplan_bad.log
	@echo "check_floorplan.py fails on the bad settings, as it must"

# Whole build and sign-off, outside CI
# Rebuilds both levels to GDS from the checkout, runs the sign-off command on
# each and the project's own checks. It takes hours on 15 cores.
.PHONY: signoff lane-signoff lane-1g06-signoff lane-final-views top-build top-signoff flat-timing period-slack
.PHONY: lane-checks lane-1g06-checks top-checks flat-checks

# Every check keeps its exit status in $(CHECKS)/NAME.status and stops no
# other check. A build that fails stops only the checks that need it (make -k),
# and those are left without a status, which counts as a failure. Each target
# fails at the end and names every check of its own that failed.
CHECKS := $(SIGNOFF_OUT)/checks
keep_status = mkdir -p $(CHECKS); $(2); echo $$? > $(CHECKS)/$(1).status
LANE_CHECKS := lane_signoff lane_floorplan lane_clocks_slow lane_clocks_fast lane_scan_shift \
  lane_reset_xcheck lane_period_slack
LANE_1G06_CHECKS := lane_1g06_signoff lane_1g06_eco_changes lane_eco_changes_bad
TOP_CHECKS := top_signoff top_floorplan top_clocks_slow top_clocks_fast top_scan_shift top_period_slack
FLAT_CHECKS := flat_timing

signoff:
	rm -rf $(CHECKS)
	-$(MAKE) -k lane-checks lane-1g06-checks top-checks flat-checks
	scripts/check_status.sh --all $(CHECKS) $(LANE_CHECKS) $(LANE_1G06_CHECKS) $(TOP_CHECKS) $(FLAT_CHECKS)

lane-signoff: lane-checks
	scripts/check_status.sh $(CHECKS) $(LANE_CHECKS)

lane-1g06-signoff: lane-1g06-checks
	scripts/check_status.sh $(CHECKS) $(LANE_1G06_CHECKS)

top-signoff: top-checks
	scripts/check_status.sh $(CHECKS) $(TOP_CHECKS)

flat-timing: flat-checks
	scripts/check_status.sh $(CHECKS) $(FLAT_CHECKS)

period-slack: lane-checks top-checks
	scripts/check_status.sh $(CHECKS) lane_period_slack top_period_slack

# Sign-off periods of the base and the 1.06 GHz revision (ps)
SIGNOFF_PERIOD := 980
ECO_PERIOD := 943

# Setup slack of the routed levels at the ECO period, on sign-off's SS wires
PERIOD_SLACK = run RUN_SCRIPT=$(LANE_ROOT)/scripts/period_slack.tcl CORNERS=slow PERIOD=$(ECO_PERIOD) \
  RUN_LOG_NAME_STEM=period_slack

# Checks of the lane
lane-checks: final
	$(call keep_status,lane_signoff,signoff run signoff/dcc_lane.toml --out $(SIGNOFF_OUT)/lane)
	$(call keep_status,lane_floorplan,python3 scripts/check_floorplan.py $(LANE_RESULTS)/6_final.odb)
	$(call keep_status,lane_clocks_slow,python3 scripts/clock_report.py $(LANE_RESULTS)/6_final.odb --level dcc_lane --corner slow)
	$(call keep_status,lane_clocks_fast,python3 scripts/clock_report.py $(LANE_RESULTS)/6_final.odb --level dcc_lane --corner fast)
	$(call keep_status,lane_scan_shift,python3 scripts/scan_shift.py --odb $(LANE_RESULTS)/6_final.odb --top dcc_lane --chains 4)
	$(call keep_status,lane_reset_xcheck,scripts/reset_xcheck.sh)
	$(call keep_status,lane_period_slack,$(ORFS_LANE) $(PERIOD_SLACK) \
	  SLACK_DB=$(LANE_RESULTS)/6_final.odb SLACK_SPEF=$(abspath $(SIGNOFF_OUT))/lane/parasitics/SS.spef)

# The lane's 1.06 GHz revision
# The change counts are also run on the placed lane against the final one,
# which differ by far more than an ECO may change, so that they are seen to
# fail. That check passes only on the verdict line of the change count, so
# that a missing database is no pass.
lane-1g06-checks: lane-1g06
	$(call keep_status,lane_1g06_signoff,signoff run signoff/dcc_lane_1g06.toml --out $(SIGNOFF_OUT)/lane-1g06)
	$(call keep_status,lane_1g06_eco_changes,python3 scripts/eco_changes.py $(LANE_RESULTS)/6_final.odb $(LANE_1G06_RESULTS)/6_final.odb)
	$(call keep_status,lane_eco_changes_bad,! python3 scripts/eco_changes.py $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/6_final.odb \
	  > $(SIGNOFF_OUT)/eco_changes_bad.log && grep '^FAIL: the ECO changed' $(SIGNOFF_OUT)/eco_changes_bad.log)

# Views of the routed lane, for the top
lane-final-views: final
	$(MAKE) lane-views LANE_VIEW_SOURCE=6_final

top-build: lane-final-views
	$(MAKE) top-synth
	$(MAKE) top-floorplan
	$(MAKE) top-place
	$(MAKE) top-cts
	$(MAKE) top-grt
	$(MAKE) top-route
	$(MAKE) top-eco
	$(MAKE) top-final

# Checks of the top
top-checks: top-build
	$(call keep_status,top_signoff,signoff run signoff/dcc_top.toml --out $(SIGNOFF_OUT)/top)
	$(call keep_status,top_floorplan,python3 scripts/check_floorplan.py $(TOP_RESULTS)/6_final.odb)
	$(call keep_status,top_clocks_slow,python3 scripts/clock_report.py $(TOP_RESULTS)/6_final.odb --level dcc_top --corner slow)
	$(call keep_status,top_clocks_fast,python3 scripts/clock_report.py $(TOP_RESULTS)/6_final.odb --level dcc_top --corner fast)
	$(call keep_status,top_scan_shift,python3 scripts/scan_shift.py --odb $(TOP_RESULTS)/6_final.odb \
	  --netlist $(LANE_RESULTS)/6_final.v --top dcc_top --chains 36)
	$(call keep_status,top_period_slack,$(ORFS_TOP) $(PERIOD_SLACK) \
	  SLACK_DB=$(TOP_RESULTS)/6_final.odb SLACK_SPEF=$(abspath $(SIGNOFF_OUT))/top/parasitics/SS.spef)

# Flat timing across both levels, on the sign-off runs' parasitics
flat-checks: lane-checks top-checks
	$(call keep_status,flat_timing,python3 scripts/flat_timing.py \
	  --top-netlist $(TOP_RESULTS)/6_final.v --lane-netlist $(LANE_RESULTS)/6_final.v \
	  --top-spef slow=$(SIGNOFF_OUT)/top/parasitics/SS.spef --top-spef fast=$(SIGNOFF_OUT)/top/parasitics/FF.spef \
	  --lane-spef slow=$(SIGNOFF_OUT)/lane/parasitics/SS.spef --lane-spef fast=$(SIGNOFF_OUT)/lane/parasitics/FF.spef \
	  --out $(SIGNOFF_OUT)/flat)

# Hand-off of both levels and both revisions, from the last whole build and sign-off runs
# Each revision gets its GDS, the final netlist, the sign-off run's SPEF for
# each corner, the ECO scripts with the settings and hooks they read, and
# standalone constraints for each mode and corner. The base revisions also get
# the abstract LEF and the Liberty of each corner: the top's are written here,
# one corner a session, from the functional constraints without the clock
# ports' driving cell, and the lane's are those the top was built on. The
# checksums are in SHA256SUMS, and REVISIONS says which revisions are in. A
# missing file of a revision that was built fails the target.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-sdc
HANDOFF_RESOLVE := $(abspath scripts/handoff_sdc.tcl)
HANDOFF_CHECK := $(abspath scripts/handoff_sdc_check.tcl)
ECO_FILES := flow/common/eco.mk flow/common/eco_extract.tcl flow/common/eco.tcl
LANE_ECO_FILES := $(ECO_FILES) $(addprefix flow/dcc_lane/,config.mk flow.mk global_route.tcl)
TOP_ECO_FILES := $(ECO_FILES) $(addprefix flow/dcc_top/,config.mk flow.mk global_route.tcl detail_route.tcl)
TOP_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TOP_LANE_VIEWS)/dcc_lane_typical.lib'

# The top's 1.06 GHz revision, once its flow variant is built
TOP_1G06_RESULTS := $(TOP_WORK)/results/asap7/dcc_top/1g06
TOP_1G06_BUILT = $(wildcard $(TOP_1G06_RESULTS))
ORFS_TOP_1G06 = $(ORFS_TOP) FLOW_VARIANT=1g06

# Copy one revision: $(1) is its name, $(2) its results folder, $(3) its
# sign-off run's folder and $(4) its ECO files
define handoff_revision
	mkdir -p $(HANDOFF)/$(1)/eco
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	for corner in SS TT FF; do cp $(3)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; done
	cp --parents $(4) $(HANDOFF)/$(1)/eco/
endef

# Copy the abstract and the timing views of a base revision: $(1) is the
# level and $(2) its results folder
define handoff_views
	cp $(2)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in slow typical fast; do cp $(2)/$(1)_$$corner.lib $(HANDOFF)/$(1)/ || exit 1; done
endef

# Write and read back the standalone constraints of one revision for each mode
# and corner: $(1) is its name, $(2) the level's flow command, $(3) the final
# database, $(4) the sign-off run's folder, $(5) the period (ps) and $(6) the
# revision's description
define handoff_sdc
	for mode in func shift; do for corner in slow:SS typical:TT fast:FF; do \
	  name=$(1)_$${mode}_$${corner#*:}; \
	  settings="CORNERS=$${corner%:*} HANDOFF_DB=$(abspath $(3)) HANDOFF_SDC=$(abspath $(HANDOFF))/$(1)/$$name.sdc \
	    HANDOFF_SPEF=$(abspath $(4))/parasitics/$${corner#*:}.spef HANDOFF_STEM=$(abspath $(HANDOFF_WORK))/$$name"; \
	  $(2) run RUN_SCRIPT=$(HANDOFF_RESOLVE) RUN_LOG_NAME_STEM=handoff_$$name $$settings \
	    HANDOFF_MODE=$$mode HANDOFF_PERIOD=$(5) HANDOFF_REVISION='$(6)' || exit 1; \
	  $(2) run RUN_SCRIPT=$(HANDOFF_CHECK) RUN_LOG_NAME_STEM=handoff_check_$$name $$settings || exit 1; \
	done; done
	echo "$(1): $(6)" >> $(HANDOFF)/REVISIONS
endef

# Show that the constraint scripts fail on bad input: an unknown mode, the
# constraints as read (with their reference pins), and those constraints with
# the reference pins dropped and the budgets left as they were.
HANDOFF_BAD = CORNERS=slow HANDOFF_DB=$(abspath $(LANE_RESULTS))/6_final.odb \
  HANDOFF_SPEF=$(abspath $(SIGNOFF_OUT))/lane/parasitics/SS.spef HANDOFF_STEM=$(abspath $(HANDOFF_WORK))/dcc_lane_func_SS
define handoff_sdc_bad
	! $(ORFS_LANE) run RUN_SCRIPT=$(HANDOFF_RESOLVE) RUN_LOG_NAME_STEM=handoff_bad_mode $(HANDOFF_BAD) \
	  HANDOFF_MODE=merged HANDOFF_PERIOD=$(SIGNOFF_PERIOD) HANDOFF_REVISION=none \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/bad_mode.sdc > $(HANDOFF_WORK)/bad_mode.log 2>&1
	grep 'HANDOFF_MODE must be func or shift' $(HANDOFF_WORK)/bad_mode.log
	! $(ORFS_LANE) run RUN_SCRIPT=$(HANDOFF_CHECK) RUN_LOG_NAME_STEM=handoff_bad_pins $(HANDOFF_BAD) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/dcc_lane_func_SS.as_read.sdc > $(HANDOFF_WORK)/bad_pins.log 2>&1
	grep 'still depends on the design' $(HANDOFF_WORK)/bad_pins.log
	sed 's/-reference_pin \[get_pins {[^}]*}\] //' $(HANDOFF_WORK)/dcc_lane_func_SS.as_read.sdc \
	  > $(HANDOFF_WORK)/dcc_lane_func_SS.unresolved.sdc
	! $(ORFS_LANE) run RUN_SCRIPT=$(HANDOFF_CHECK) RUN_LOG_NAME_STEM=handoff_bad_budgets $(HANDOFF_BAD) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/dcc_lane_func_SS.unresolved.sdc > $(HANDOFF_WORK)/bad_budgets.log 2>&1
	grep 'slack figures differ' $(HANDOFF_WORK)/bad_budgets.log
	@echo "handoff_sdc.tcl and handoff_sdc_check.tcl fail on the bad inputs, as they must"
endef

TOP_VIEWS = $(ORFS_TOP) run RUN_SCRIPT=$(TOP_DIR)/views.tcl
.PHONY: handoff
handoff:
	$(TOP_VIEWS) CORNERS=slow VIEW_SPEF=$(abspath $(SIGNOFF_OUT))/top/parasitics/SS.spef RUN_LOG_NAME_STEM=views_slow
	$(TOP_VIEWS) CORNERS=fast VIEW_SPEF=$(abspath $(SIGNOFF_OUT))/top/parasitics/FF.spef RUN_LOG_NAME_STEM=views_fast
	$(TOP_VIEWS) CORNERS=typical VIEW_SPEF=$(abspath $(SIGNOFF_OUT))/top/parasitics/TT.spef RUN_LOG_NAME_STEM=views_typical \
	  $(TOP_TYPICAL)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	echo "# Revisions in this hand-off, written by make handoff" > $(HANDOFF)/REVISIONS
	$(call handoff_revision,dcc_lane,$(LANE_RESULTS),$(SIGNOFF_OUT)/lane,$(LANE_ECO_FILES))
	$(call handoff_views,dcc_lane,$(LANE_RESULTS))
	$(call handoff_sdc,dcc_lane,$(ORFS_LANE) $(LANE_TYPICAL),$(LANE_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/lane,$(SIGNOFF_PERIOD),base revision at $(SIGNOFF_PERIOD) ps)
	$(handoff_sdc_bad)
	$(call handoff_revision,dcc_lane_1g06,$(LANE_1G06_RESULTS),$(SIGNOFF_OUT)/lane-1g06,$(LANE_ECO_FILES))
	$(call handoff_sdc,dcc_lane_1g06,$(ORFS_LANE_1G06) $(LANE_TYPICAL),$(LANE_1G06_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/lane-1g06,$(ECO_PERIOD),1.06 GHz revision at $(ECO_PERIOD) ps)
	$(call handoff_revision,dcc_top,$(TOP_RESULTS),$(SIGNOFF_OUT)/top,$(TOP_ECO_FILES))
	$(call handoff_views,dcc_top,$(TOP_RESULTS))
	$(call handoff_sdc,dcc_top,$(ORFS_TOP) $(TOP_TYPICAL),$(TOP_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/top,$(SIGNOFF_PERIOD),base revision at $(SIGNOFF_PERIOD) ps)
	$(if $(TOP_1G06_BUILT),$(call handoff_revision,dcc_top_1g06,$(TOP_1G06_RESULTS),$(SIGNOFF_OUT)/top-1g06,$(TOP_ECO_FILES)),@echo "dcc_top_1g06: not built (no $(patsubst $(CURDIR)/%,%,$(TOP_1G06_RESULTS))), so not in this hand-off" | tee -a $(HANDOFF)/REVISIONS)
	$(if $(TOP_1G06_BUILT),$(call handoff_sdc,dcc_top_1g06,$(ORFS_TOP_1G06) $(TOP_TYPICAL),$(TOP_1G06_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/top-1g06,$(ECO_PERIOD),1.06 GHz revision at $(ECO_PERIOD) ps))
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
