# Extraction of a routed level for the timing ECO
#
# Writes the parasitics of ECO_INPUT that the ECO times against (ECO_SPEF),
# in a session of its own that writes no database. OpenRCX encodes the
# routed wires again as it extracts them and drops their patches (the RECT shapes that detailed route
# adds for minimum area and via enclosure): on run lane_13's routed database
# the DEF written after extract_parasitics held 719 RECT shapes against
# 98,164 before it. Run lane_13's ECO wrote its database after extraction,
# and its GDS failed the kit's DRC deck (10,808 V1.M2.EN.2), sign-off's rule
# check (M2 minimum area) and GDS trace, which the same route passes without
# the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
