# Clock leaves of the top
#
# Every register of the top is driven by a leaf cell of its own group: a
# copy of its clock gate, or a buffer for the ungated registers, with at most
# `limit` registers within `span` um a leaf. The tree builder then builds one
# tree from each clock port to the leaf cells and none below them
# (cts_setup.tcl gives it the ports' nets alone with -clk_nets).
#
# Why: the collect block's slot registers stand bit-sliced, so the 128
# registers of one gate spread over the whole block, interleaved with those of
# the other 63 gates. Split into copies of 32, each with a subtree of its own,
# the copies and their subtree roots of every gate met at the same few
# centres, and 653 of run top_17's 699 router violations lay in one 20 um bin
# of them (41 gate copies, 157 BUFx12f). With leaf cells the gated nets are
# short and local and the tree ends at the leaf cells, so no clock buffer
# stands below a gate.

# Groups of at most `limit` sinks, none wider or taller than `span` um
# The gate split's bisection alone keeps a gate's groups compact only
# against the gate's own spread: in trial run top_18e1
# (runs/top_18_clock_leaves.rst), eight return_data registers of one gate,
# spread along the collect block, took their clock pins to 298.7 ps of slew
# at SS.
proc clock_leaf_groups { sinks limit span } {
  set count [llength $sinks]
  if { $count <= 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set reach [expr { $span * [[ord::get_db_block] getDbUnitsPerMicron] }]
  if { $count <= $limit && $width <= $reach && $height <= $reach } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sinks [lsort -integer -index $axis $sinks]
  set copies [expr { max(2, ($count + $limit - 1) / $limit) }]
  set first [expr { ($count * ($copies / 2) + $copies / 2) / $copies }]
  return [concat \
    [clock_leaf_groups [lrange $sinks 0 [expr { $first - 1 }]] $limit $span] \
    [clock_leaf_groups [lrange $sinks $first end] $limit $span]]
}

# The centre of the sinks, moved to the sink nearest it
# Leaf cells of many interleaved groups then stand apart, at registers of
# their own, instead of on one common centre.
proc clock_leaf_spot { group } {
  set count [expr { double([llength $group]) }]
  set cx [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / $count }]
  set cy [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / $count }]
  set best {}
  foreach sink $group {
    lassign $sink x y
    set distance [expr { abs($x - $cx) + abs($y - $cy) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $x $y]
    }
  }
  return [lrange $best 1 2]
}

# Drive a group's registers from a leaf cell's output pin, on a new clock net
proc clock_leaf_drive { leaf pin net_name group } {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$leaf findITerm $pin] connect $net
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc clock_leaf_place { inst group } {
  lassign [clock_leaf_spot $group] x y
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
}

# The register clock pins of a net, as {x y iterm}
proc clock_leaf_sinks { net driver } {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst == $driver || !([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK")
         || [$inst isBlock]
         || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
  }
  return $sinks
}

# Build the leaves and return the leaf nets
proc build_clock_leaves { limit span gate_master buffer_master } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate_cell [$db findMaster $gate_master]
  set buffer_cell [$db findMaster $buffer_master]
  if { $gate_cell == "NULL" || $buffer_cell == "NULL" } {
    utl::error FLW 921 "No master $gate_master or $buffer_master."
  }
  set leaf_nets {}

  # Clock gates: one copy for each group of registers
  set gates [lmap inst [$block getInsts] {
    expr { [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue] }
  }]
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    set groups [clock_leaf_groups [clock_leaf_sinks $gated $gate] $limit $span]
    $gate swapMaster $gate_cell
    set index 0
    foreach group $groups {
      if { $index == 0 } {
        set leaf $gate
        set net $gated
      } else {
        set name "[$gate getName]_leaf$index"
        set leaf [odb::dbInst_create $block $gate_cell $name]
        foreach pin {CLK ENA SE} {
          [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [clock_leaf_drive $leaf GCLK "${name}_gclk" $group]
        incr copies
      }
      clock_leaf_place $leaf $group
      lappend leaf_nets [$net getName]
      incr index
    }
  }
  puts "Clock leaves: [llength $gates] clock gates, $copies copies added, at most $limit registers within $span um each"

  # Ungated registers: one buffer for each group, on each clock port's net
  set buffers 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set root [[$block findBTerm [get_full_name $source]] getNet]
      set groups [clock_leaf_groups [clock_leaf_sinks $root NULL] $limit $span]
      if { [llength [lindex $groups 0]] == 0 } {
        continue
      }
      set index 0
      foreach group $groups {
        set name "clkleaf_[get_name $clock]_$index"
        set leaf [odb::dbInst_create $block $buffer_cell $name]
        [$leaf findITerm A] connect $root
        set net [clock_leaf_drive $leaf Y "${name}_net" $group]
        clock_leaf_place $leaf $group
        lappend leaf_nets [$net getName]
        incr index
        incr buffers
      }
    }
  }
  puts "Clock leaves: $buffers buffers for ungated registers, at most $limit registers within $span um each"
  detailed_placement
  return $leaf_nets
}
