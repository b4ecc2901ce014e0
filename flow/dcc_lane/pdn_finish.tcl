# Release M6 over the source pair
foreach keepout $::lane_strap_keepouts {
  odb::dbObstruction_destroy $keepout
}
puts "Power grid: M6 over the source pair released for signals"
