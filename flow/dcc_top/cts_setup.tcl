# Clock tree setup

# Estimate clock wires on M5
# The platform's clock wire resistance is far above M5's, where the trunks run.
set_wire_rc -clock -layer M5

# Take the lanes off the clock nets
# The tree builder puts pins with an insertion delay and every clock gate on
# one early tree, which clocked the gates hundreds of ps before the registers
# that drive their enables. The lanes are tapped back onto the built tree by
# cts_repair.tcl.
set block [ord::get_db_block]
set ::lane_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] isBlock] } {
        lappend ::lane_clock_pins [list $iterm $net [get_name $clock]]
      }
    }
  }
}
foreach pin $::lane_clock_pins {
  [lindex $pin 0] disconnect
}
puts "Clock tree: [llength $::lane_clock_pins] lane clock pins taken off"

# Split large clock gates
# Most gates drive 128 flops spread over a strip up to 260 um long, and their
# subtrees then clock the gate about 280 ps before the flops that drive its
# enable. Each copy takes a group of at most 32 flops along the strip, which
# halves that lead.
set limit 32
set gates 0
set copies_made 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $gate } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set copies [expr { ([llength $sinks] + $limit - 1) / $limit }]
  if { $copies < 2 } {
    continue
  }

  # Cut the flops into groups along the longer side of their box
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr { ([llength $sinks] + $copies - 1) / $copies }]
  for { set copy 0 } { $copy < $copies } { incr copy } {
    set group [lrange $sinks [expr { $copy * $size }] [expr { ($copy + 1) * $size - 1 }]]
    if { $copy == 0 } {
      set clone $gate
    } else {
      set name "[$gate getName]_split$copy"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies_made
    }
    set x [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
  incr gates
}
puts "Clock gates: $gates split, $copies_made copies added"
detailed_placement
