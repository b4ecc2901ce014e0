# Placement figures and picture

# Report the figures
source $::env(LANE_FLOW_DIR)/stage_report.tcl

# Save the placed lane
set ::lane_picture_script {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width 1000 $::env(REPORTS_DIR)/lane_placement.png
}
gui::show $::lane_picture_script false
puts "Picture: $::env(REPORTS_DIR)/lane_placement.png"
