# Clock tree repair

# Time against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree exists, so they are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the lane insertion delay
# The tap aims at the min clock tree path, not at the middle of the lane's
# registers, because setup into the lanes binds and the paths out of them
# kept 90 ps of slack with the midpoint.
set liberty [open $::env(TOP_LANE_SLOW_LIB)]
set text [read $liberty]
close $liberty
if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
  error "$::env(TOP_LANE_SLOW_LIB) is not in ps"
}
set pin_name [[[lindex $::lane_clock_pins 0 0] getMTerm] getName]
if { ![regexp -indices "pin\\(\\s*\"?$pin_name\"?\\s*\\)" $text start] } {
  error "no pin $pin_name in $::env(TOP_LANE_SLOW_LIB)"
}
set body [string range $text [lindex $start 0] [string first "pin(" $text [lindex $start 1]]]
set paths {}
foreach timing [lrange [split [string map {timing() \x01} $body] \x01] 1 end] {
  if { [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $timing -> side]
       && [regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $timing -> value] } {
    dict set paths $side $value
  }
}
if { [dict size $paths] != 2 } {
  error "no min and max clock tree paths for $pin_name in $::env(TOP_LANE_SLOW_LIB)"
}
set insertion [sta::time_sta_ui [expr { [dict get $paths min] * 1e-12 }]]
puts "Lane clock: clock tree paths of $pin_name [dict get $paths min] to [dict get $paths max] ps"

# Measure the register median
proc sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc register_median { clock } {
  set times [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] \
    { get_property $pin arrival_max_rise }]]
  return [lindex $times [expr { [llength $times] / 2 }]]
}
set lane_clock [lindex $::lane_clock_pins 0 2]
set median [register_median $lane_clock]
set target [expr { $median - $insertion }]
puts [format "Lane clock: register median %.1f, insertion %.1f, target %.1f" $median $insertion $target]

# Find the buffer cells
set buffer_cells {}
foreach cell [get_lib_cells */*] {
  if { [get_property $cell is_buffer] } {
    dict set buffer_cells [get_name $cell] 1
  }
}

# Collect the tap points of the ungated tree
# Every buffer input upstream of the clock gates is a tap point, with its
# location and arrival.
set block [ord::get_db_block]
set taps {}
set counts {}
set nets [list [lindex $::lane_clock_pins 0 1]]
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] getFirstOutput]
    if { ![$iterm isInputSignal] || $output == "NULL" || [$output getNet] == "NULL"
         || ![dict exists $buffer_cells [$master getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set pin [sta_pin $iterm]
    lappend taps [list $x $y [get_property $pin arrival_max_rise] $net [get_full_name $pin]]
    dict incr counts [$master getName]
    lappend nets [$output getNet]
  }
}
set master [[ord::get_db] findMaster [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]]
puts "Lane clock: [llength $taps] tap points, branches of [$master getName]"

# Tap each lane
# The branch from the tap runs first north or south, then east or west, with
# a buffer every 100 um. Its delay at the slow corner is first taken as 40 ps
# plus 0.75 ps/um, which put the lanes 13.5 to 87.4 ps early on the first
# tree of LVT buffers (run top_13). So the lanes are tapped twice: the second
# time with a delay fitted to the first branches, and against the median that
# the branches' placement leaves.
set spacing [expr { 100 * [$block getDbUnitsPerMicron] }]
proc tap_lanes { taps target base slope master spacing } {
  set block [ord::get_db_block]
  set microns [expr { double([$block getDbUnitsPerMicron]) }]
  set branches {}
  set index 0
  foreach lane $::lane_clock_pins {
    set iterm [lindex $lane 0]
    lassign [$iterm getAvgXY] found lane_x lane_y
    set best {}
    foreach tap $taps {
      lassign $tap x y arrival
      set length [expr { abs($lane_x - $x) + abs($lane_y - $y) }]
      set estimate [expr { $arrival + $base + $slope * $length / $microns }]
      set miss [expr { abs($estimate - $target) }]
      if { $best == {} || $miss < [lindex $best 0] } {
        set best [list $miss $length $tap]
      }
    }
    lassign $best miss length tap
    lassign $tap x y arrival net name
    set stages [expr { max(1, int(ceil($length / double($spacing)))) }]
    set buffers {}
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set buffer [odb::dbInst_create $block $master "clkbuf_lane_${index}_$stage"]
      set run [expr { $length * $stage / $stages }]
      set rise [expr { abs($lane_y - $y) }]
      if { $run <= $rise } {
        $buffer setLocation $x [expr { $y + ($lane_y > $y ? $run : -$run) }]
      } else {
        $buffer setLocation [expr { $x + ($lane_x > $x ? 1 : -1) * ($run - $rise) }] $lane_y
      }
      $buffer setPlacementStatus PLACED
      foreach pin [$buffer getITerms] {
        if { [$pin isInputSignal] } {
          $pin connect $net
        }
      }
      set net [odb::dbNet_create $block "clknet_lane_${index}_$stage"]
      $net setSigType CLOCK
      [$buffer getFirstOutput] connect $net
      lappend buffers $buffer
    }
    $iterm connect $net
    lappend branches [list $iterm $buffers [expr { $length / $microns }] $arrival]
    puts [format "Lane clock: %s tapped at %s (%.1f), %.0f um with %d buffers" \
      [get_full_name [sta_pin $iterm]] $name $arrival [expr { $length / $microns }] $stages]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  return $branches
}

# Take a branch off again
proc untap_lane { branch } {
  lassign $branch iterm buffers
  $iterm disconnect
  foreach buffer $buffers {
    set net [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Tap, fit the branch delay and tap again
set branches [tap_lanes $taps $target 40 0.75 $master $spacing]
set points [lmap branch $branches {
  lassign $branch iterm buffers length arrival
  list $length [expr { [get_property [sta_pin $iterm] arrival_max_rise] - $arrival }]
}]
set count [llength $points]
set mean_length [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count }]
set mean_delay [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count }]
set spread 0.0
set product 0.0
foreach point $points {
  lassign $point length delay
  set spread [expr { $spread + ($length - $mean_length) ** 2 }]
  set product [expr { $product + ($length - $mean_length) * ($delay - $mean_delay) }]
}
set slope [expr { $spread > 0 ? $product / $spread : 0.75 }]
set base [expr { $mean_delay - $slope * $mean_length }]
set median [register_median $lane_clock]
set target [expr { $median - $insertion }]
puts [format "Lane clock: branch delay fitted as %.1f ps plus %.3f ps/um; register median %.1f, target %.1f" \
  $base $slope $median $target]
foreach branch $branches {
  untap_lane $branch
}
tap_lanes $taps $target $base $slope $master $spacing

# Report the lane arrivals
proc report_lane_arrivals { clock insertion } {
  set median [register_median $clock]
  set offsets {}
  foreach lane $::lane_clock_pins {
    set pin [sta_pin [lindex $lane 0]]
    set arrival [get_property $pin arrival_max_rise]
    lappend offsets [expr { $arrival + $insertion - $median }]
    puts [format "Lane clock: %s arrives %.1f, %+.1f from the register median with the insertion" \
      [get_full_name $pin] $arrival [lindex $offsets end]]
  }
  puts [format "Lane clock: register median %.1f, lanes %+.1f to %+.1f from it" $median \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
report_lane_arrivals $lane_clock $insertion

# Order the scan chains by clock leaf
# Neighbours on different leaves took most of the 9,956 hold buffers of run
# top_07 (flow/common/scan_restitch.tcl).
source $::env(TOP_FLOW_DIR)/../common/scan_restitch.tcl
restitch_chains_by_leaf 32 4

# Connect the tree's supplies
# global_connect skips do-not-touch cells, so the tree buffers are tied to
# VDD and VSS before they are fixed below (4,908 supply pins of run top_16's
# final database were on no net). Parasitics are estimated after it, since
# repair stops on EST-0104 when they are estimated before.
global_connect
estimate_parasitics -placement

# Keep the tree buffers out of timing repair
# Repair swapped 16 tree buffers, the root among them, to SL cells and pulled
# the flops of the west gates up to 200 ps early. The buffers stay fixed for
# the later stages, whose repair would do the same. The clock gates are left
# free, because repair buffers their enables.
set nets {}
foreach tree_clock [all_clocks] {
  foreach source [get_property $tree_clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set fixed 0
set seen {}
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    set cell [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || $output == "NULL" || [$output getNet] == "NULL"
         || [dict exists $seen [$inst getName]] } {
      continue
    }
    if { [dict exists $buffer_cells $cell] } {
      $inst setDoNotTouch 1
      incr fixed
    } elseif { ![string match ICG* $cell] } {
      continue
    }
    dict set seen [$inst getName] 1
    lappend nets [$output getNet]
  }
}
puts "Clock tree: $fixed buffers kept out of repair"

# Free the delay cells for hold repair
# The platform bars every xp cell, the HB delay cells among them, and hold
# repair then builds long chains of BUFx2.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Repair setup and hold
# The channels are cleared again before legalizing, since run top_17's tree
# stage left 18 logic cells there against 15 after placement.
repair_timing_helper
source $::env(TOP_FLOW_DIR)/channel_clear.tcl
clear_channels
detailed_placement
estimate_parasitics -placement

# Report the slack
report_lane_arrivals $lane_clock $insertion
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
