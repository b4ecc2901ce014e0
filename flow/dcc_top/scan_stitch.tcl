# Top scan stitching
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Clear the channels before stitching by location
source $::env(TOP_FLOW_DIR)/channel_clear.tcl
clear_channels

# The top's own chains follow the lanes' 32 on the scan ports.
set first_chain 32
set chains 4
set stripe_width 20.0

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 911 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Follow a clock pin back through clock gates to its port
proc clock_port { net } {
  for { set depth 0 } { $depth < 4 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# Sort scan flops by clock
set by_clock [dict create core_clk {} ctl_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $by_clock $port] } {
    utl::error FLW 912 "Scan flop [$inst getName] is clocked from '$port'."
  }
  dict lappend by_clock $port $inst
}
puts "Scan stitch: [llength [dict get $by_clock core_clk]] core_clk and [llength [dict get $by_clock ctl_clk]] ctl_clk flops"

proc first_stage_ahead { a b } {
  return [expr { [string match *first_stage* [$a getName]] ? -1 : 1 }]
}

# Order flops in vertical stripes, alternately up and down
# A synchronizer's stages stay together, first stage ahead, so that the
# first stage feeds nothing but the second.
proc stripe_order { insts stripe scale } {
  set units {}
  set partner [dict create]
  foreach inst $insts {
    if { [regexp {^(.*_sync\.)} [$inst getName] -> prefix] } {
      dict lappend partner $prefix $inst
    }
  }
  set taken [dict create]
  foreach inst $insts {
    if { [dict exists $taken $inst] } {
      continue
    }
    set unit [list $inst]
    if { [regexp {^(.*_sync\.)} [$inst getName] -> prefix] } {
      set unit [lsort -command first_stage_ahead [dict get $partner $prefix]]
    }
    foreach member $unit {
      dict set taken $member 1
    }
    lassign [[lindex $unit 0] getLocation] x y
    set column [expr { int($x / ($stripe * $scale)) }]
    set key [expr { $column % 2 ? -$y : $y }]
    lappend units [list $column $key $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

# Give ctl_clk one chain and split core_clk over the rest by position
set groups [list [stripe_order [dict get $by_clock ctl_clk] $stripe_width $scale]]
set core [stripe_order [dict get $by_clock core_clk] $stripe_width $scale]
set core_chains [expr { $chains - 1 }]
set share [expr { ([llength $core] + $core_chains - 1) / $core_chains }]
for { set index 0 } { $index < $core_chains } { incr index } {
  lappend groups [lrange $core [expr { $index * $share }] [expr { ($index + 1) * $share - 1 }]]
}

# Join each chain from its scan_in to its scan_out
for { set index 0 } { $index < $chains } { incr index } {
  set chain [expr { $first_chain + $index }]
  set flops [lindex $groups $index]
  if { [llength $flops] == 0 } {
    utl::error FLW 913 "Chain $chain has no flops."
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set pin [$inst findITerm SI]
    if { [$pin getNet] != "NULL" } {
      $pin disconnect
    }
    $pin connect $previous
    set previous [output_net $block $inst]
  }

  # Move scan_out off its tie
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie [$bterm getNet]
  if { $tie != "NULL" } {
    $bterm disconnect
    if { [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0 } {
      set driver [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
  $bterm connect $previous
  puts "Scan stitch: chain $chain has [llength $flops] flops"
}

# Move the top chains' scan ports beside their end flops
# The pins were placed before the chains existed, while scan_out was tied,
# and in run top_16 scan_out[33] stood 250 um from its last flop, across a
# lane, with 560 ps of slew on the wire. Each port moves along the south edge
# to the nearest free track below its flop.
proc move_scan_port { block name inst } {
  set scale [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set width [expr { ([$shape xMax] - [$shape xMin]) / double($scale) }]
  set height [expr { ([$shape yMax] - [$shape yMin]) / double($scale) }]
  set taken {}
  foreach other [$block getBTerms] {
    set box [$other getBBox]
    if { $other ne $bterm && [$box yMin] == 0 } {
      lappend taken [expr { ([$box xMin] + [$box xMax]) / 2.0 / $scale }]
    }
  }
  set step 0.192
  set centre [expr { round(([lindex [$inst getLocation] 0] / double($scale)) / $step) * $step }]
  for { set offset 0 } { $offset < 200 } { incr offset } {
    foreach x [list [expr { $centre + $offset * $step }] [expr { $centre - $offset * $step }]] {
      set clear 1
      foreach other $taken {
        if { abs($other - $x) < 1.0 } {
          set clear 0
          break
        }
      }
      if { $clear } {
        place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width $height] \
          -force_to_die_boundary
        return
      }
    }
  }
  utl::error FLW 914 "No free place on the south edge for $name."
}

for { set index 0 } { $index < $chains } { incr index } {
  set chain [expr { $first_chain + $index }]
  set flops [lindex $groups $index]
  move_scan_port $block "scan_in\[$chain\]" [lindex $flops 0]
  move_scan_port $block "scan_out\[$chain\]" [lindex $flops end]
}

