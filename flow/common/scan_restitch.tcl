# Scan chain order after the clock tree, shared by the lane and the top
#
# The chains are stitched by location after global placement, before the
# clock tree exists. Neighbours in a chain then often hang on different
# leaves of the tree, and the scan path between them needs hold buffers for
# the skew between those leaves: the top's first trees took 9,956 of them,
# most on scan paths between collect registers 175 ps apart (runs top_06 and
# top_07). This procedure keeps each chain's flops, its scan_in and its
# scan_out, and orders the flops again, leaf by leaf: the leaves in the order
# in which the old chain first reached them, and within a leaf by location.
# A synchronizer's stages stay together, in their old order, so that the
# first stage still feeds only the second.

# A single-fanout buffer on a net, as port buffering leaves on scan ports
proc scan_port_buffer { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [[lindex $loads 0] getInst]
  }
  return "NULL"
}

# The net that feeds the first flop, past any input buffer of the port
proc scan_in_net { block port } {
  set net [[$block findBTerm $port] getNet]
  while { $net != "NULL" } {
    set buffer [scan_port_buffer $net]
    if { $buffer == "NULL" } {
      break
    }
    set net [[$buffer getFirstOutput] getNet]
  }
  return $net
}

# The pin that the last flop drives: the port, or the input of its buffer
# The walk back from the port passes a buffer only while the net it drives
# serves the scan output alone. A buffer that repair put on the last flop's
# output also drives functional loads; in run lane_13 the walk passed such a
# buffer, and the rejoin moved its input, with two functional loads, to the
# new last flop (u_decode.staging[258] to [298]; equivalence failed on
# u_tile_buffer.bank_element[2] and [34] from the clock tree stage on).
proc scan_out_pin { block port } {
  set bterm [$block findBTerm $port]
  set pin $bterm
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] || $loads != 1 } {
      break
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# Whether a net reaches another through plain buffers
proc scan_reaches { net target } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 40 && [llength $frontier] } { incr depth } {
    set next_frontier {}
    foreach here $frontier {
      if { $here == $target } {
        return 1
      }
      foreach iterm [$here getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [scan_is_buffer $inst] } {
          set out [[$inst getFirstOutput] getNet]
          if { $out != "NULL" } {
            lappend next_frontier $out
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return 0
}

# Whether an instance is a plain buffer
proc scan_is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match HB* $master] }]
}

# The next scan input from a net, directly or through buffers that repair
# put on the link; returns {SI-pin buffers}, or {} at the end of the chain
proc scan_next_link { net seen } {
  set frontier [list [list $net {}]]
  for { set depth 0 } { $depth < 40 && [llength $frontier] } { incr depth } {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry here buffers
      foreach iterm [$here getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" && ![dict exists $seen [$inst getName]] } {
          return [list $iterm $buffers]
        }
      }
      foreach iterm [$here getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [scan_is_buffer $inst] } {
          set out [[$inst getFirstOutput] getNet]
          if { $out != "NULL" } {
            lappend next_frontier [list $out [concat $buffers [list $inst]]]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return {}
}

# Follow one chain from its scan_in port; return its flops in order and the
# buffers on its links
# The chain must end on the net of the scan_out pin; anything else stops the
# flow.
proc scan_chain_flops { block in_port out_port } {
  set net [scan_in_net $block $in_port]
  set flops {}
  set link_buffers {}
  set seen [dict create]
  while { $net != "NULL" } {
    set link [scan_next_link $net $seen]
    if { $link == {} } {
      break
    }
    lassign $link iterm buffers
    set next [$iterm getInst]
    dict set seen [$next getName] 1
    lappend flops $next
    lappend link_buffers {*}$buffers
    set net [[$next findITerm QN] getNet]
  }
  # The last flop's output reaches the scan_out pin directly or through
  # buffers that also serve functional loads
  set end [[scan_out_pin $block $out_port] getNet]
  if { $net == "NULL" || $end == "NULL" || ![scan_reaches $net $end] } {
    utl::error FLW 923 "The chain from $in_port does not reach $out_port\
      ([llength $flops] flops followed)."
  }
  return [list $flops $link_buffers]
}

# Remove link buffers that drive nothing once the chain is joined again
# Removing a buffer can leave the buffer that drove it idle, so the buffers
# are gone over again until a pass removes none: the result is every buffer
# whose output reaches no other pin. Names set the order, not database
# handles, which sort by address, and addresses differ from run to run.
proc scan_remove_idle { buffers } {
  set by_name [dict create]
  foreach inst $buffers {
    dict set by_name [$inst getName] $inst
  }
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach name [lsort [dict keys $by_name]] {
      set inst [dict get $by_name $name]
      set out [[$inst getFirstOutput] getNet]
      if { $out != "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        dict unset by_name $name
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# The leaf that clocks a flop: the instance that drives its clock net
proc scan_leaf_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Order a chain's flops leaf by leaf
proc scan_leaf_order { flops } {
  # Units: a synchronizer's stages stay together in their chain order
  set units {}
  set unit_of [dict create]
  foreach inst $flops {
    set key [$inst getName]
    if { [regexp {^(.*_sync\.)} [$inst getName] -> prefix] } {
      set key $prefix
    }
    if { ![dict exists $unit_of $key] } {
      dict set unit_of $key [llength $units]
      lappend units [list $inst]
    } else {
      set index [dict get $unit_of $key]
      lset units $index [concat [lindex $units $index] [list $inst]]
    }
  }

  # Leaves in the order the old chain first reached them
  set leaves {}
  set members [dict create]
  foreach unit $units {
    set leaf [scan_leaf_of [lindex $unit 0]]
    if { ![dict exists $members $leaf] } {
      lappend leaves $leaf
      dict set members $leaf {}
    }
    dict lappend members $leaf $unit
  }

  # Within a leaf, west to east, then south to north
  set ordered {}
  foreach leaf $leaves {
    set keyed {}
    foreach unit [dict get $members $leaf] {
      lassign [[lindex $unit 0] getLocation] x y
      lappend keyed [list $x $y $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered {*}[lindex $entry 2]
    }
  }
  return $ordered
}

# Join the flops again from scan_in to scan_out
proc scan_rejoin { block in_port out_port flops } {
  set out_pin [scan_out_pin $block $out_port]
  set previous [scan_in_net $block $in_port]
  foreach inst $flops {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  $out_pin disconnect
  $out_pin connect $previous
}

# Order every chain again; chains are numbered from first to first + count - 1
proc restitch_chains_by_leaf { first count } {
  set block [ord::get_db_block]
  set moved 0
  for { set chain $first } { $chain < $first + $count } { incr chain } {
    lassign [scan_chain_flops $block "scan_in\[$chain\]" "scan_out\[$chain\]"] flops buffers
    if { [llength $flops] == 0 } {
      utl::error FLW 921 "Chain $chain has no flops to order."
    }
    set ordered [scan_leaf_order $flops]
    if { [llength $ordered] != [llength $flops] } {
      utl::error FLW 922 "Chain $chain: [llength $ordered] flops ordered of [llength $flops]."
    }
    set leaves 0
    set last ""
    foreach inst $ordered {
      set leaf [scan_leaf_of $inst]
      if { $leaf != $last } {
        incr leaves
        set last $leaf
      }
    }
    scan_rejoin $block "scan_in\[$chain\]" "scan_out\[$chain\]" $ordered
    set removed [scan_remove_idle $buffers]
    incr moved [llength $ordered]
    puts "Scan order: chain $chain, [llength $ordered] flops on $leaves leaf runs,\
      $removed idle link buffers removed"
  }
  puts "Scan order: $moved flops in $count chains ordered by clock leaf"
}
