# Stage figures

# Count cells, area and SLVT
# Taps count toward the area and not toward the cells.
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $size }]
    continue
  }
  set cell_area [expr { $cell_area + $size }]
  if { [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}

# Print the figures
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set dbu_area [expr { double([$block getDbUnitsPerMicron]) ** 2 }]

puts [format "Figures: %d cells, SLVT %.1f%%, cell area %.0f um2, utilization %.1f%%" \
  $cells [expr { 100.0 * $slvt / $cells }] [expr { $cell_area / $dbu_area }] \
  [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
puts "Figures: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps,\
  hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
