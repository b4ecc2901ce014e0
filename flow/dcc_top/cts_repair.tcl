# Clock tree repair

# Time against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree exists, so they are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Put a buffer of `master` ahead of one clock input pin, at the pin
proc insert_clock_buffer { iterm master name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set pad [odb::dbInst_create $block $master $name]
  $pad setLocation [expr { round($x) }] [expr { round($y) }]
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$pad findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  return $pad
}

# Give every leaf cell a sink buffer
# The tree builder leaves a few leaf cells on the nets of its upper levels,
# without the sink buffer that the others have; in trial run top_18e5 the
# earliest register hung on such a gate copy of the west strip, on a
# fourth-level net, at 626.3 ps against a median of 810.6 ps. Each such
# leaf cell gets a sink buffer of its own.
proc leaf_driver { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return "NULL"
}
set block [ord::get_db_block]
set sink_master [[ord::get_db] findMaster $::env(TOP_CLOCK_SINK_BUFFER)]
set lifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if { [string match ICG* $cell] } {
    set input [$inst findITerm CLK]
  } elseif { [string match clkleaf_* $name] } {
    set input [$inst findITerm A]
  } else {
    continue
  }
  set driver [leaf_driver $input]
  if { $driver == "NULL" || [string match clkbuf_leaf_* [$driver getName]]
       || ![string match clkbuf_* [$driver getName]] } {
    continue
  }
  insert_clock_buffer $input $sink_master "clkbuf_sink_$lifted"
  incr lifted
}
puts "Clock tree: $lifted leaf cells on upper tree levels given a sink buffer"
if { $lifted } {
  detailed_placement
}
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

# Delay the top's tree behind the lanes' branches
# With clock leaves the top's tree is shallow (register median about 600 ps
# at SS), and the lanes, whose own insertion is about 360 ps, need their
# clock about 240 ps after the port. The west column's lanes lie up to 470 um
# from the port, and branches from the port or the tree's first buffers
# reached them up to 108.8 ps late in trial run top_18e2. The
# tree is therefore moved behind a chain of buffers at the port, long enough
# that a branch from the port reaches the farthest lane in time; the lanes
# are tapped on the port's net ahead of the chain, or anywhere in the tree.
# The planning delay of a branch, 72 ps plus 0.52 ps/um of BUFx12f every
# 100 um, is the fit of that copy.
proc lane_branch_plan { length } {
  return [expr { 72.0 + 0.52 * $length }]
}
set block [ord::get_db_block]
set port_net [lindex $::lane_clock_pins 0 1]
set port_bterm [lindex [$port_net getBTerms] 0]
lassign [$port_bterm getFirstPinLocation] found port_x port_y
set microns [expr { double([$block getDbUnitsPerMicron]) }]
set port_arrival 0.0
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    set port_arrival [expr { max($port_arrival, [get_property [sta_pin $iterm] arrival_max_rise]) }]
  }
}
set latest 0.0
foreach lane $::lane_clock_pins {
  lassign [[lindex $lane 0] getAvgXY] found lane_x lane_y
  set length [expr { (abs($lane_x - $port_x) + abs($lane_y - $port_y)) / $microns }]
  set latest [expr { max($latest, $port_arrival + [lane_branch_plan $length]) }]
}
set need [expr { $latest + 10.0 - $target }]
puts [format "Lane clock: farthest lane %.1f ps after the port on a branch, target %.1f, tree %.1f ps too early" \
  $latest $target $need]
if { $need > 0 } {
  set chain_master [[ord::get_db] findMaster $::env(TOP_LANE_BRANCH_BUFFER)]
  set tree_net [odb::dbNet_create $block "[$port_net getName]_tree"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $tree_net
    }
  }
  # One stage at a time, measured, until the median has moved far enough:
  # the port drives the first stage, and the last drives the tree.
  set stages 0
  set last "NULL"
  set start_median $median
  while { $median - $start_median < $need && $stages < 40 } {
    set stage [odb::dbInst_create $block $chain_master "clkbuf_tree_delay_$stages"]
    $stage setLocation [expr { round($port_x) }] [expr { round($port_y) }]
    $stage setPlacementStatus PLACED
    if { $last == "NULL" } {
      [$stage findITerm A] connect $port_net
    } else {
      set link [odb::dbNet_create $block "clknet_tree_delay_$stages"]
      $link setSigType CLOCK
      [$last findITerm Y] disconnect
      [$last findITerm Y] connect $link
      [$stage findITerm A] connect $link
    }
    [$stage findITerm Y] connect $tree_net
    set last $stage
    incr stages
    estimate_parasitics -placement
    set median [register_median $lane_clock]
  }
  detailed_placement
  estimate_parasitics -placement
  set median [register_median $lane_clock]
  set target [expr { $median - $insertion }]
  puts [format "Lane clock: %d buffers ahead of the tree; register median %.1f, target %.1f" \
    $stages $median $target]
}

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
# The branches are built of the tree's root buffer. With clock leaves the
# tree is shallow, and the lanes, which need their clock a lane insertion
# delay ahead of the register median, are tapped high in it and far from
# their pins; branches of the tree's most common buffer (BUFx6f) then missed
# their target by up to 148.8 ps in trial run top_18e1.
set master [[ord::get_db] findMaster $::env(TOP_LANE_BRANCH_BUFFER)]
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
# The second tapping aims 15 ps early, and each lane more than 5 ps early
# is then padded (below): the fitted delay leaves single lanes up to 42 ps
# off where branches are long (trial run top_18e3), and a pad can only
# delay a lane.
tap_lanes $taps [expr { $target - 15.0 }] $base $slope $master $spacing

# Pad each early lane
# Buffers of the branch's kind go in at the lane's pin one at a time, each
# measured, while the lane is more than 5 ps early and the next buffer would
# not take it past the target by more than it is early now; at most six.
set median [register_median $lane_clock]
set target [expr { $median - $insertion }]
set padded 0
foreach lane $::lane_clock_pins {
  set iterm [lindex $lane 0]
  set step 10.0
  for { set stage 0 } { $stage < 6 } { incr stage } {
    set miss [expr { [get_property [sta_pin $iterm] arrival_max_rise] - $target }]
    if { $miss >= -5.0 || $step > 2.0 * -$miss } {
      break
    }
    insert_clock_buffer $iterm $master "clkbuf_lane_pad_$padded"
    incr padded
    estimate_parasitics -placement
    set step [expr { [get_property [sta_pin $iterm] arrival_max_rise] - $target - $miss }]
  }
}
puts "Lane clock: $padded pad buffers"
detailed_placement
estimate_parasitics -placement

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

# Read the constraints again
# The port budgets count from a reference pin at the clock's mean arrival,
# chosen when the constraints are read, and the chain ahead of the tree
# (above), the lane taps and the pads are added after the first reading; the
# budgets are taken again from the tree as built. In run top_18 this did not
# change the input port paths' hold misses (-45.4 ps before, -44.9 ps after,
# rd_data into u_ingress.port_data, with the reference arriving at 478.1 ps
# against a register median of 812.0 ps); their cause is not yet read.
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair the nets of the clock gates' copies
# The leaf copies share their gate's enable and test enable nets, which then
# reach several times as many pins as after placement's repair; run top_17,
# whose repair after placement was the last, left 471 test enable pins of its
# gate copies over the slew limit (1.51 ns at SS). Clock nets are left alone.
# The case analysis on test_mode is lifted for this repair, as after
# placement, because repair_design leaves a constant net alone: trial run
# top_19e1 read 4.1 ns of slew at the clock gates' SE pins after it.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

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
