# Standalone hand-off constraints

source $::env(SCRIPTS_DIR)/util.tcl

proc say {text} {
  puts "HANDOFF_SDC $text"
  flush stdout
}

# Check the settings
foreach name {HANDOFF_MODE HANDOFF_PERIOD HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_STEM
              HANDOFF_REVISION CORNERS SDC_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "handoff_sdc: $name is not set"
  }
}
set mode $::env(HANDOFF_MODE)
if { $mode ni {func shift} } {
  error "handoff_sdc: HANDOFF_MODE must be func or shift, not '$mode'"
}
set period $::env(HANDOFF_PERIOD)
if { ![string is double -strict $period] || $period <= 0 } {
  error "handoff_sdc: HANDOFF_PERIOD must be a period in ps, not '$period'"
}
if { [llength $::env(CORNERS)] != 1 } {
  error "handoff_sdc: give one corner in CORNERS, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set spef $::env(HANDOFF_SPEF)
foreach file [list $::env(HANDOFF_DB) $::env(SDC_FILE)] {
  if { ![file exists $file] } {
    error "handoff_sdc: no file $file"
  }
}
if { $spef ne "none" && ![file exists $spef] } {
  error "handoff_sdc: no file $spef"
}

# Name files from the project's root
set root [file dirname [file dirname [file normalize [info script]]]]
proc from_root {path} {
  if { [string first "$::root/" $path] == 0 } {
    return [string range $path [string length "$::root/"] end]
  }
  return $path
}

# Read the libraries, the design and its wires
say "reading [from_root $::env(HANDOFF_DB)] at corner $view_corner"
source [file join [file dirname [info script]] handoff_load.tcl]

# Read the project's constraints as sign-off does
# The clocks are propagated before the port budgets are set, so that each
# budget gets its reference register. The clock port keeps its driving cell.
set ::env(DCC_MODE) $mode
set ::env(PERIOD) $period
set ::env(BUDGET_PERIOD) $period
unset -nocomplain ::env(DCC_VIEWS)
set ::clock_tree_built 1
say "reading [from_root $::env(SDC_FILE)] in mode $mode at $period ps"
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Record the slack at every port and of the design
# The check reads the written constraints in a session of its own and must
# find the same figures.
set stem $::env(HANDOFF_STEM)
file mkdir [file dirname $stem]
set record [open $stem.slack w]
foreach side {max min} {
  puts $record [format "design worst_%s %.4f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $record [format "design total_%s %.4f" $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
set ports [concat [all_inputs] [all_outputs]]
foreach port $ports {
  puts $record "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $record
say "recorded the slack of [llength $ports] ports in [from_root $stem.slack]"

# Write the constraints as read
write_sdc -no_timestamp -digits 4 $stem.as_read.sdc

# Resolve each port delay against its reference register
# OpenSTA times a port delay that has a reference pin from that pin's clock
# arrival, the late one for -max and the early one for -min. The arrival is
# added to an input delay and taken off an output delay, whose capture edge
# it moves.
set pattern {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set input [open $stem.as_read.sdc r]
set lines {}
set references {}
set resolved 0
while { [gets $input line] >= 0 } {
  if { [string first "-reference_pin" $line] < 0 } {
    lappend lines $line
    continue
  }
  if { ![regexp $pattern $line -> command delay flags pin port] } {
    error "handoff_sdc: can't resolve '$line'"
  }
  if { ![regexp {^-clock \[get_clocks \{(\S+)\}\] (.*)$} $flags -> clock rest] } {
    error "handoff_sdc: no clock in '$line'"
  }
  set sides {}
  foreach flag $rest {
    switch -- $flag {
      -max - -min { lappend sides [string range $flag 1 end] }
      -rise - -fall - -add_delay {}
      default { error "handoff_sdc: can't resolve $flag in '$line'" }
    }
  }
  if { [llength $sides] != 1 } {
    error "handoff_sdc: '$line' gives no single -max or -min"
  }
  set side [lindex $sides 0]
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    error "handoff_sdc: $pin has no clock arrival ($arrival)"
  }
  set latency [expr { $arrival - $edge }]
  dict set references $clock $pin $side $latency
  if { $command eq "set_input_delay" } {
    set value [expr { $delay + $latency }]
  } else {
    set value [expr { $delay - $latency }]
  }
  # Write six decimals, since the check sums the rounding over every endpoint
  lappend lines [format "%s %.6f %s%s" $command $value $flags $port]
  incr resolved
}
close $input

# Write the standalone constraints
file mkdir [file dirname $::env(HANDOFF_SDC)]
set output [open $::env(HANDOFF_SDC) w]
puts $output "# $::env(DESIGN_NAME) constraints, $::env(HANDOFF_REVISION), mode $mode, corner $view_corner"
puts $output "# Generated by scripts/handoff_sdc.tcl from [from_root $::env(SDC_FILE)]"
puts $output "# with DCC_MODE = $mode, and PERIOD and BUDGET_PERIOD at $period ps."
puts $output "# Database: [from_root $::env(HANDOFF_DB)]"
puts $output "# Parasitics: [expr { $spef eq "none" ? "none" : [from_root $spef] }]"
puts $output "# Port budgets count from the clock arrival at a register near the mean,"
puts $output "# resolved here for this corner: input delays add that arrival and output"
puts $output "# delays take it off (late arrival for -max, early for -min)."
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    set arrivals {}
    dict for {side latency} $sides {
      lappend arrivals [format "%.4f ps %s" $latency [dict get {max late min early} $side]]
    }
    puts $output "# $clock reference $pin: [join $arrivals {, }]"
  }
}
foreach line $lines {
  puts $output $line
}
close $output

# Refuse constraints that still depend on the design's clock tree
set written [open $::env(HANDOFF_SDC) r]
set text [read $written]
close $written
if { [string first "-reference_pin" $text] >= 0 } {
  error "handoff_sdc: [from_root $::env(HANDOFF_SDC)] still has a -reference_pin"
}
say "resolved $resolved port delays against [dict size $references] clocks"
say "wrote [from_root $::env(HANDOFF_SDC)]"
