# Timing ECO on a routed level
#
# Reads a routed database (ECO_INPUT), times it on extracted parasitics
# (ECO_SPEF, from eco_extract.tcl) at the slow and the fast corner, repairs
# setup and hold with every other cell held in place, routes again only the
# nets whose pins changed, and writes ECO_OUTPUT. Each level's ECO stage runs
# it twice (flow/dcc_lane/flow.mk, flow/dcc_top/flow.mk): a first pass with
# every repair on 5_route.odb, and a second on the first pass's route, which
# writes 6_1_fill.odb for the finishing stage; the platform has no metal fill,
# so that stage would otherwise copy 5_route.odb unchanged.
#
# The level's config.mk gives ECO_SDC (its constraints) and
# ECO_GLOBAL_ROUTE_TCL (its global route settings); PRE_DETAIL_ROUTE_TCL,
# when the level has one, gives its detailed route settings.
#
# ECO_PERIOD_PS, when set, times the ECO at another period than the flow's,
# with the port budgets taken at ECO_BUDGET_PERIOD_PS, or at that period.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]

if { [info exists ::env(ECO_PERIOD_PS)] && $::env(ECO_PERIOD_PS) != "" } {
  set ::env(PERIOD) $::env(ECO_PERIOD_PS)
  set ::env(BUDGET_PERIOD) $::env(ECO_PERIOD_PS)
  if { [env_var_exists_and_non_empty ECO_BUDGET_PERIOD_PS] } {
    set ::env(BUDGET_PERIOD) $::env(ECO_BUDGET_PERIOD_PS)
  }
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]

# Slew target of the repair
# Slew and load repair, and the buffer chains below, work to
# ECO_SLEW_TARGET_PS, under the cells' 320 ps limit: the nets that the ECO
# changes are estimated from placement while it repairs and routed after it,
# so the sign-off extraction reads their slew on wires that the ECO did not
# see. The target is a repair setting of this session only; the sign-off
# limit is the library's and the constraints'.
set_max_transition $::env(ECO_SLEW_TARGET_PS) [current_design]

# Global route settings
# Incremental global route gives the detailed router its guides for the nets
# that the ECO changes, with the flow's own layers and reserves. A full
# global route here took up every detailed wire in run lane_11's ECO, so
# its detailed route started again on every net; the guides in the database
# serve instead.
source $::env(ECO_GLOBAL_ROUTE_TCL)

# Read the parasitics of each corner
# They come from eco_extract.tcl, run before this script, since extraction
# in this session would write its re-encoded wires into the database. The
# extraction rules hold one corner; each timing corner reads the SPEF in a
# read of its own, or the fast corner would time without it.
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
if { ![file exists $spef] } {
  utl::error FLW 931 "ECO: no parasitics at $spef; run eco_extract.tcl first."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "ECO: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each instance's master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Setup repair on the extracted wires
# In run lane_12 the worst nets on the global route carried three to five
# times the wire of their placement estimate, detoured round congestion
# (runs/lane_12_detours.rst). Repair by the resizer re-estimates every net it
# touches from placement, which drops that wire and reads slack that the
# routed lane does not have: run lane_11's third try read -0.02 ps so. Here
# cells are swapped in place, so each net keeps its extracted wire and only
# its pin loads change: a threshold swap (R to L to SL) keeps the cell's
# outline and pins, so no net is routed again for it; an upsizing moves pins,
# and its nets are routed again below. ECO_ROUNDS lists the rounds, each over
# the worst path of every failing endpoint. In run lane_13 the swapped
# database failed the kit's DRC deck, sign-off's rule check and GDS trace,
# which the same route without the swaps passes: that ECO had extracted the
# wires in the session that wrote the database (eco_extract.tcl).
proc eco_master_parts { master } {
  if { [regexp {^(.+)x([0-9]+[a-z]*)_ASAP7_75t_(R|L|SL)$} $master -> base size vt] } {
    return [list $base $size $vt]
  }
  return {}
}

proc eco_lib_cell { name } {
  set cells [get_lib_cells -quiet */$name]
  if { [llength $cells] == 0 || [get_property [lindex $cells 0] dont_use] } {
    return ""
  }
  return [lindex $cells 0]
}

proc eco_faster_vt { master } {
  set parts [eco_master_parts $master]
  if { $parts eq "" } {
    return ""
  }
  lassign $parts base size vt
  set next [dict get {R L L SL SL {}} $vt]
  if { $next eq "" } {
    return ""
  }
  set name ${base}x${size}_ASAP7_75t_$next
  if { [eco_lib_cell $name] eq "" } {
    return ""
  }
  return $name
}

# The next larger drive of the same function and threshold, by area
proc eco_upsized { master } {
  set parts [eco_master_parts $master]
  if { $parts eq "" } {
    return ""
  }
  lassign $parts base size vt
  set own [eco_lib_cell $master]
  if { $own eq "" } {
    return ""
  }
  set own_area [get_property $own area]
  set best ""
  set best_area 0
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [lindex [eco_master_parts $name] 0] ne $base } {
      continue
    }
    if { [get_property $cell dont_use] } {
      continue
    }
    set area [get_property $cell area]
    if { $area > $own_area && ($best eq "" || $area < $best_area) } {
      set best $name
      set best_area $area
    }
  }
  return $best
}

# Driving instances on the worst path of each failing endpoint, with the
# slew at their output, from the launch register to the endpoint
proc eco_failing_drivers { limit } {
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $limit \
                      -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      # A port has no cell to change, and OpenROAD 26Q2 crashes reading the
      # property is_clock of a port's pin (seen on core_rst_n).
      if { [string first / [get_full_name $pin]] < 0 } {
        continue
      }
      set inst [$pin instance]
      if { [sta::pin_direction $pin] eq "input" } {
        if { [get_property $pin is_clock] } {
          break
        }
        continue
      }
      set name [get_full_name $inst]
      if { ![dict exists $drivers $name] } {
        dict set drivers $name [get_property $pin slew_max]
      }
    }
  }
  return $drivers
}

proc eco_slvt_count { block } {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
      continue
    }
    incr total
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $slvt $total]
}

set eco_slvt_limit $::env(ECO_SLVT_LIMIT)
set eco_slew_limit $::env(ECO_UPSIZE_SLEW)
lassign [eco_slvt_count $block] slvt total
set resized [dict create]
set swapped 0
foreach round $::env(ECO_ROUNDS) {
  set drivers [eco_failing_drivers 5000]
  if { [dict size $drivers] == 0 } {
    break
  }
  set changes 0
  dict for {name slew} $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if { $round eq "vt" } {
      set next [eco_faster_vt $master]
      if { $next eq "" } {
        continue
      }
      if { [string match *_SL $next] } {
        if { 100.0 * ($slvt + 1) / $total > $eco_slvt_limit } {
          continue
        }
        incr slvt
      }
      replace_cell $inst $next
      incr swapped
    } else {
      if { $slew < $eco_slew_limit } {
        continue
      }
      set next [eco_upsized $master]
      if { $next eq "" } {
        continue
      }
      replace_cell $inst $next
      dict set resized $name 1
    }
    incr changes
  }
  puts "ECO: $round round, [dict size $drivers] cells on failing paths, $changes changed, SLVT [format %.1f [expr { 100.0 * $slvt / $total }]]%"
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
puts "ECO: $swapped threshold swaps, [dict size $resized] upsized cells"

# Repair slew, load and hold
# Buffers are new nets, which take placement estimates; every other net
# keeps its extracted wire. ECO_DESIGN = 1 repairs slew and load first (run
# lane_13 signed off with 349 pins over the slew limit at SS and one output
# over its load limit, on nets detoured by the route), ECO_HOLD = 1 then
# repairs hold. New and resized cells need room in the rows and incremental
# guides; the fillers come back below whenever they were taken out.
set refill [expr { $::env(ECO_DESIGN) || $::env(ECO_HOLD) || [dict size $resized] > 0 }]
if { $refill } {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
if { $::env(ECO_DESIGN) } {
  repair_design
  puts "ECO: after slew and load repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Chain buffers along the nets that repair leaves over the slew target
# The resizer buffers a net on its Steiner estimate, which for a net spread
# over a few hundred microns reads far less wire than the router laid: run
# lane_15 signed off with 0.484 ns of slew on 32 clock gate test enables that
# one BUFx16f drove through 81.5 fF of extracted wire over 185 um, and in run
# lane_16 a second repair with a wire length limit left 15 of 21 such nets.
# The loads of each such net are taken in groups of ECO_SLEW_GROUP by their
# distance from the driver, and a buffer at each group's centre drives the
# group and the next buffer out. A net with one group gets its buffer half
# way between the driver and the loads.
proc eco_slew_nets { } {
  with_output_to_variable report {
    report_check_types -max_slew -violators -max_count 100000
  }
  set nets [dict create]
  foreach line [split $report "\n"] {
    if { [string first (VIOLATED) $line] < 0 } {
      continue
    }
    if { ![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew] } {
      utl::error FLW 932 "ECO: cannot read the slew check line '$line'"
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if { ![dict exists $nets [$net getName]] } {
      puts "ECO: $pin at $slew ps"
    }
    dict set nets [$net getName] $net
  }
  return $nets
}

proc eco_iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc eco_chain_net { net group_size buffer_cell } {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [eco_iterm_xy $iterm]
    } elseif { [$iterm isInputSignal] } {
      lappend loads [concat [list [$iterm getInst] [$iterm getMTerm]] [eco_iterm_xy $iterm]]
    }
  }
  if { $driver eq "" } {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  if { $driver eq "" || [llength $loads] == 0 } {
    return 0
  }
  lassign $driver driver_x driver_y

  # Order the loads by distance from the driver
  set ordered {}
  foreach load $loads {
    lassign $load inst mterm x y
    lappend ordered [list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $inst $mterm $x $y]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set groups {}
  for { set start 0 } { $start < [llength $ordered] } { incr start $group_size } {
    lappend groups [lrange $ordered $start [expr { $start + $group_size - 1 }]]
  }

  # Insert from the farthest group inwards
  set next ""
  set added 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for { set index [expr { [llength $groups] - 1 }] } { $index >= 0 } { incr index -1 } {
    set group [lindex $groups $index]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load distance inst mterm x y
      lappend pins [get_pins [$inst getName]/[$mterm getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / double([llength $group]) }]
    set y [expr { $sum_y / double([llength $group]) }]
    if { [llength $groups] == 1 } {
      set x [expr { ($x + $driver_x) / 2.0 }]
      set y [expr { ($y + $driver_y) / 2.0 }]
    }
    if { $next ne "" } {
      lappend pins $next
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name eco_slew \
      -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]]]
    set next [get_pins [get_full_name $buffer]/A]
    incr added
  }
  return $added
}

if { $::env(ECO_DESIGN) } {
  set slow_nets [eco_slew_nets]
  puts "ECO: [dict size $slow_nets] nets over the slew target after repair"
  set chained 0
  dict for {name net} $slow_nets {
    incr chained [eco_chain_net $net $::env(ECO_SLEW_GROUP) $::env(ECO_SLEW_BUFFER)]
  }
  puts "ECO: $chained buffers chained on [dict size $slow_nets] nets"
  puts "ECO: [dict size [eco_slew_nets]] nets over the slew target after chaining"
}
if { $::env(ECO_HOLD) } {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  repair_timing_helper -hold
}

# The level's detailed route settings
# The top's global route settings put M8 in the range of the global router
# only; its detailed route settings give M7 back as the top layer, before the
# route and before the database is written.
proc eco_route_settings { } {
  if { [env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL] } {
    source $::env(PRE_DETAIL_ROUTE_TCL)
  }
}

# Find the new and changed cells
# A cell is changed when it is new, or when its master changed other than
# by threshold alone (repair may resize cells as well as add buffers).
proc eco_footprint { master } {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend changed $inst
  } elseif { [eco_footprint [dict get $before $name]] ne [eco_footprint [[$inst getMaster] getName]] } {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"

# With no new or resized cell no net is routed again.
if { [llength $changed] > 0 } {
  # Legalize only those, with every other cell held
  set is_changed [dict create]
  foreach inst $changed {
    dict set is_changed [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $is_changed [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route again the nets on changed cells
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }

  # Take up the nets on which an earlier try of this pass stopped
  # The router can stop on a pin of an untouched net that it finds without
  # an access point (DRT-1231): run lane_16's first pass stopped so at
  # u_decode/array[181]'s SE pin 4 minutes into its route, and a second
  # route in the same session, with that net taken up, ended with 2,052
  # violations that 30 passes did not reduce. So the pass writes the net to
  # a take-up list and stops, and its next try, in a session of its own,
  # takes that net up with the rest (flow/common/eco.mk).
  set take_up $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_take_up.txt
  if { [file exists $take_up] } {
    set stream [open $take_up]
    foreach name [split [string trim [read $stream]] "\n"] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 934 "ECO: no net $name to take up"
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    close $stream
  }
  puts "ECO: wires of $rerouted nets taken up"
  global_route -end_incremental
  eco_route_settings

  # Route; the capture returns an error's message rather than raising it,
  # and the route itself returns nothing
  set message [with_output_to_variable route_log {
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  }]
  puts $route_log
  if { $message ne "" } {
    if { [regexp {Pin (\S+) does not have access point} $route_log -> pin] } {
      set net [[sta::sta_to_db_pin [get_pins [string map {\\ {}} $pin]]] getNet]
      set stream [open $take_up a]
      puts $stream [$net getName]
      close $stream
      puts "ECO: route stopped at $pin; net [$net getName] goes to $take_up"
    }
    utl::error FLW 935 "ECO: detailed route failed: $message"
  }
}

# Fill the rows and connect the supplies
if { $refill } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

eco_route_settings
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# Time the result on fresh parasitics
# The database is written first: extraction encodes the wires again in
# memory (eco_extract.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_after.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "ECO: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
