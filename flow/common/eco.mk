# Timing ECO passes, shared by both levels
#
# Each pass extracts the wires in a session of its own, which writes no
# database, and then repairs on them (eco.tcl). The first pass reads the
# routed database and takes every repair of the level's ECO section; the
# second swaps thresholds and repairs again on the first pass's route, since
# the first pass's buffers and new wires move setup and hold slack again. The
# second writes 6_1_fill.odb in place of the platform's fill step, which has
# no metal fill here and would copy the routed database unchanged.

ECO_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

eco_pass1 = ECO_INPUT=$(1) ECO_OUTPUT=5_4_eco ECO_SPEF=5_4_eco_before.spef
eco_pass2 = ECO_INPUT=5_4_eco ECO_OUTPUT=6_1_fill ECO_SPEF=5_5_eco_before.spef \
  ECO_DESIGN='$$(ECO_FINAL_DESIGN)' ECO_HOLD='$$(ECO_FINAL_HOLD)' ECO_ROUNDS='$$(ECO_FINAL_ROUNDS)'

# Repair and route one pass: $(1) is the level's flow command, $(2) the
# pass's variables, $(3) the level's results folder and $(4) the pass's
# output. A try that stops on a pin without an access point lists that pin's
# net for the next try (eco.tcl), up to five tries.
define eco_repair
	rm -f $(3)/$(4)_take_up.txt
	for try in 1 2 3 4 5; do \
	  $(1) $(2) RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=$(4)_try$$try run && exit 0; \
	  test "$$(cat $(3)/$(4)_take_up.txt 2>/dev/null | wc -l)" -ge $$try || exit 1; \
	done; exit 1
endef

# Run both passes: $(1) is the level's flow command, $(2) the routed
# database and $(3) the level's results folder
define eco_passes
	$(1) $(call eco_pass1,$(2)) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(call eco_repair,$(1),$(call eco_pass1,$(2)),$(3),5_4_eco)
	$(1) $(eco_pass2) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract run
	$(call eco_repair,$(1),$(eco_pass2),$(3),6_1_fill)
endef
