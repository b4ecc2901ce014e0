# Lane timing view and abstract, one corner a session
# Run in the flow's environment with CORNERS set to one corner and
# LANE_VIEW_SOURCE to the stage to read (4_cts, 5_1_grt or 6_final). With
# several corners loaded, the fast view would take the slow corner's clock to
# output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "views: give one corner in CORNERS, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set stem $::env(LANE_VIEW_SOURCE)

# Read the libraries, the database and the wire models
# Clock wires are estimated on M5, as in the clock tree stage.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read the constraints without the clock port's driving cell
# write_timing_model counts the clock port's driving cell into every arc, which
# would make the top read hold from the lane about 25 ps better than it is.
set ::env(DCC_VIEWS) 1
set ::clock_tree_built [expr { $stem ne "3_place" }]
read_sdc $::env(LANE_SDC)

# Parasitics of the stage
if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif { $stem eq "5_1_grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Write the views
# The model keeps the clock's insertion delay and leaves the source latency
# to the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
puts "Views: wrote $::env(DESIGN_NAME)_$view_corner.lib from $stem"
if { $view_corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "Views: wrote $::env(DESIGN_NAME).lef from $stem"
}
