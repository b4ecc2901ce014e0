# Clock gate split
set block [ord::get_db_block]
set limit 128

# Clone each large gate, one copy per strip of its flops
# A gate that drives hundreds of flops spread over the lane gets a deep subtree,
# and the tree builder then delays every other branch to match it.
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] || [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getSigType] == "CLOCK" } {
      if { [$iterm getInst] != $gate } {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
          [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
      }
    }
  }
  set copies [expr { ([llength $sinks] + $limit - 1) / $limit }]
  if { $copies < 2 } {
    continue
  }

  # Cut the flops into strips west to east, one per copy
  set sinks [lsort -integer -index 0 $sinks]
  set size [expr { ([llength $sinks] + $copies - 1) / $copies }]
  for { set copy 1 } { $copy < $copies } { incr copy } {
    set name "[$gate getName]_split$copy"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    set strip [lrange $sinks [expr { $copy * $size }] [expr { ($copy + 1) * $size - 1 }]]
    foreach sink $strip {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    $clone setLocation [expr { $sum_x / [llength $strip] }] [expr { $sum_y / [llength $strip] }]
    $clone setPlacementStatus PLACED
  }

  # Move the original gate to the centre of its own strip
  set strip [lrange $sinks 0 [expr { $size - 1 }]]
  set sum_x 0
  set sum_y 0
  foreach sink $strip {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  $gate setLocation [expr { $sum_x / [llength $strip] }] [expr { $sum_y / [llength $strip] }]
  puts "Clock gates: [$gate getName] split into $copies for [llength $sinks] flops"
}
detailed_placement
