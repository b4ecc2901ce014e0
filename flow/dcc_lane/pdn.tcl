# Lane power grid
source $::env(LANE_FLOORPLAN)
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Keep most M6 straps off the source pair
# M6 over the pair carries the western SRAM's read data, so only every third
# strap pair stands there. With none, the eastern SRAM drew its supply through
# M5 alone, from the straps south of the pair, and dropped 5.7% (run
# lane_15). The obstructions only steer pdngen and are removed once the grid
# is built. A pair's first strap is centred at the core's edge plus the
# offset and a whole number of pitches.
lassign $lane_m6_keepout x0 y0 x1 y1
set core_y0 [lindex $lane_core_area 1]
set first [expr { int(ceil(($y0 - $core_y0 - $m6_offset) / $m6_pitch)) }]
set pair_height [expr { 2 * $m6_width + $m6_spacing }]
set margin 0.1
set ::lane_strap_keepouts {}
set band_start $y0
for { set index [expr { $first + 1 }] } { 1 } { incr index 3 } {
  set centre [expr { $core_y0 + $m6_offset + $index * $m6_pitch }]
  set window_start [expr { $centre - $m6_width / 2 - $margin }]
  if { $window_start + $pair_height + 2 * $margin > $y1 } {
    break
  }
  lappend ::lane_strap_keepouts [list $band_start $window_start]
  set band_start [expr { $window_start + $pair_height + 2 * $margin }]
}
lappend ::lane_strap_keepouts [list $band_start $y1]
set m6 [[ord::get_db_tech] findLayer M6]
set ::lane_strap_keepouts [lmap band $::lane_strap_keepouts {
  lassign $band band_y0 band_y1
  odb::dbObstruction_create $block $m6 \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $band_y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $band_y1]
}]

# Join the macros' M4 supply pins to the M5 straps
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
