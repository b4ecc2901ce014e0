# Global route figures and congestion pictures

# Report the figures
source $::env(LANE_FLOW_DIR)/stage_report.tcl

# Save the congestion around the source pair and over the lane
source $::env(LANE_FLOORPLAN)
lassign $lane_m6_keepout x0 y0 x1 y1
set ::lane_picture_area [list 0 0 [expr { $x1 + 20 }] [lindex $lane_die_area 3]]
set ::lane_picture_script {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -area $::lane_picture_area -width 1000 $::env(REPORTS_DIR)/lane_congestion_source.png
  save_image -width 1400 $::env(REPORTS_DIR)/lane_congestion.png
}
gui::show $::lane_picture_script false
puts "Picture: $::env(REPORTS_DIR)/lane_congestion_source.png"
