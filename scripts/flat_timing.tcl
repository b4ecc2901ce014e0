# Flat timing session

proc step {text} {
  puts "FLAT step $text"
  flush stdout
}

proc record {args} {
  puts "FLAT [join $args]"
  flush stdout
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Late arrival of the rising clock edge at a pin, in seconds
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [$path arrival]
}

# Tell whether a driver reaches no leaf pin or port
proc drives_nothing {pin} {
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
  }
  $iterator finish
  return [expr {$loads == 0}]
}

# Read the libraries
step "reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}

# Link the top with the lane netlist
step "linking $top_netlist and $lane_netlist"
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dcc_top

# Count leaf instances without a Liberty cell
set leaves 0
set unlinked 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
    if {$unlinked <= 10} { record black_box [get_full_name $instance] [get_property $instance ref_name] }
  }
}
$iterator finish
set lanes [get_cells -filter "ref_name == dcc_lane" *]
set lane_names [lmap lane $lanes { get_full_name $lane }]
record link $leaves $unlinked [llength $lanes]
if {$unlinked} {
  record stop "black boxes in the flat netlist"
  exit 1
}

# Annotate the top and every lane copy
step "reading $top_spef"
read_spef $top_spef
foreach name $lane_names {
  step "reading $lane_spef into $name"
  read_spef -path $name $lane_spef
}

# Sort the drivers without parasitics
# Ports, tie cells and outputs that drive nothing need none, so only the rest
# are counted as missing.
step "checking the annotation"
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set sorted [dict create port 0 constant 0 open 0 missing 0]
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[string first / $name] < 0} {
    dict incr sorted port
    continue
  }
  set pin [get_pins $name]
  set port [$pin liberty_port]
  if {$port ne "NULL" && [$port function] in {0 1}} {
    dict incr sorted constant
  } elseif {[drives_nothing $pin]} {
    dict incr sorted open
  } else {
    dict incr sorted missing
    if {[dict get $sorted missing] <= 10} { record unannotated $name }
  }
}
record annotation {*}[dict values $sorted]
if {[dict get $sorted missing]} {
  record stop "nets without parasitics"
  exit 1
}

# Constrain the design
# The SDC places its port budgets at the mean clock arrival once the tree is
# built, so it is read after the parasitics. Its mean-arrival procedure times the whole design
# to find that arrival. CRPR is off while it runs, because CRPR keeps a clock
# path for every launching register in the search, which takes minutes here,
# and it changes no arrival.
step "reading $constraints in $::env(DCC_MODE) mode"
set crpr [sta::crpr_enabled]
sta::set_crpr_enabled 0
set ::clock_tree_built 1
read_sdc $constraints
sta::set_crpr_enabled $crpr
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { set_propagated_clock $clock }
}

# Time the whole design
step "updating timing"
record setup [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]]
record hold [picoseconds [sta::worst_slack_cmd min]] [picoseconds [sta::total_negative_slack_cmd min]]

# Name the worst endpoints of the whole design
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count $paths_shown -endpoint_path_count 1 \
                  -sort_by_slack] {
    record worst $side [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }
}

# Time the paths between registers and memories
# The port budgets stand at the mean clock arrival of every register that
# the SDC sees, which here includes the lanes' registers, later than the
# top's by the lanes' insertion delay, so port paths are judged by sign-off
# on the top alone and left out here. An endpoint whose worst path starts at
# a port is left out with them, even where a path from a register into it
# also fails. The total counts the worst path of each failing endpoint, over
# at most path_limit endpoints a path group.
step "timing paths between registers"
foreach side {max min} {
  set total 0.0
  set violations 0
  set worst ""
  set shown 0
  foreach path [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} continue
    set slack [get_property $path slack]
    if {$worst eq ""} { set worst $slack }
    set total [expr {$total + $slack}]
    incr violations
    if {$shown < $paths_shown} {
      record internal_path $side $slack [get_full_name $start] [get_full_name $end]
      incr shown
    }
  }
  record internal $side $violations [expr {$worst eq "" ? "-" : $worst}] [format %.1f $total]
}

# Measure core_clk at each lane
# A hierarchical pin has no timing vertex, so the lane's clock input is read
# at the cells on the lane's side of its core_clk net.
step "measuring clock arrivals at the lanes"
set registers [dict create]
set totals [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set owner top
  regexp {^([^/]+)/} [get_full_name $pin] -> owner
  if {$owner ni $lane_names} { set owner top }
  dict incr totals $owner
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} { dict lappend registers $owner $arrival }
}
foreach name [concat top $lane_names] {
  set entry {}
  if {$name ne "top"} {
    foreach pin [get_pins -of_objects [get_nets $name/core_clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set arrival [rise_arrival $pin]
      if {$arrival ne ""} { lappend entry $arrival }
    }
  }
  set arrivals [expr {[dict exists $registers $name] ? [lsort -real [dict get $registers $name]] : {}}]
  set count [llength $arrivals]
  set median [expr {$count ? [picoseconds [lindex $arrivals [expr {$count / 2}]]] : "-"}]
  set input [expr {[llength $entry] ? [picoseconds [tcl::mathfunc::max {*}$entry]] : "-"}]
  set total [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0}]
  record clock $name $input $median $count $total
}

# Look for unconstrained endpoints
step "checking for unconstrained endpoints"
sta::with_output_to_variable check { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
set listing 0
set kinds [dict create]
foreach line [split $check "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> unconstrained]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    incr listing
    if {$listing <= 11} { record unconstrained_endpoint $name }
    set kind port
    regexp {/([^/\[]+)[^/]*$} $name -> kind
    dict incr kinds $kind
  } else {
    set listing 0
  }
}
record unconstrained $unconstrained
dict for {kind count} $kinds {
  record unconstrained_kind $kind $count
}

# Time the paths across the lane boundary
# Every such path passes a pin of a lane instance. One search gives both
# checks. The total counts the worst crossing path of each endpoint, over at
# most path_limit endpoints a path group.
set boundary [get_pins -of_objects $lanes]
step "tracing paths across [llength $boundary] lane pins"
set paths [find_timing_paths -through $boundary -path_delay min_max -group_path_count $path_limit \
             -endpoint_path_count 1 -sort_by_slack]
foreach side {max min} {
  set total 0.0
  set violations 0
  set found {}
  foreach path $paths {
    if {[$path min_max] ne $side} continue
    set slack [get_property $path slack]
    lappend found $path
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violations
    }
  }
  set worst [expr {[llength $found] ? [get_property [lindex $found 0] slack] : ""}]
  record boundary $side [llength $found] $violations $worst [format %.1f $total]
  foreach path [lrange $found 0 [expr {$paths_shown - 1}]] {
    record path $side [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }
}

record end
