# Hand-off constraints read back

source $::env(SCRIPTS_DIR)/util.tcl

proc say {text} {
  puts "HANDOFF_SDC_CHECK $text"
  flush stdout
}

proc fail {text} {
  puts "HANDOFF_SDC_CHECK FAIL: $text"
  flush stdout
  exit 1
}

# Check the settings
foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_STEM CORNERS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
if { [llength $::env(CORNERS)] != 1 } {
  fail "give one corner in CORNERS, not '$::env(CORNERS)'"
}
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set record $::env(HANDOFF_STEM).slack
foreach file [list $::env(HANDOFF_DB) $sdc $record] {
  if { ![file exists $file] } {
    fail "no file $file"
  }
}
if { $spef ne "none" && ![file exists $spef] } {
  fail "no file $spef"
}

# Refuse what chip integration can't read
set input [open $sdc r]
set text [read $input]
close $input
foreach pattern {{^[^#]*-reference_pin} {^\s*source\s} {^[^#]*(::env|\$env\()}
                 {^[^#]*(at_mean_arrival|mean_clock_arrival)}} {
  if { [regexp -line $pattern $text line] } {
    fail "$sdc still depends on the design or the tool: $line"
  }
}

# Read the libraries, the design and its wires
say "reading $::env(HANDOFF_DB) at corner $::env(CORNERS)"
source [file join [file dirname [info script]] handoff_load.tcl]

# Read the constraints alone
# Any message while they are read, such as an object that matches nothing,
# fails the check.
say "reading $sdc"
utl::teeStringBegin
set status [catch { read_sdc $sdc } message]
set messages [utl::teeStringEnd]
if { $status } {
  fail "read_sdc stopped: $message"
}
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
if { [llength $warnings] } {
  fail "read_sdc warned [llength $warnings] times, first: [lindex $warnings 0]"
}

# Compare the slack with that of the project's constraints
# Figures agree within 0.01 ps, or within a millionth for the total negative
# slack, which sums the rounding of the written delays over every endpoint.
set input [open $record r]
set expected [split [string trim [read $input]] "\n"]
close $input
set figures {}
foreach side {max min} {
  dict set figures "design worst_$side" [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  dict set figures "design total_$side" [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
set misses 0
set compared 0
foreach row $expected {
  if { [lindex $row 0] eq "design" } {
    set found [dict get $figures [lrange $row 0 1]]
    set pairs [list [list [lindex $row 2] $found]]
  } else {
    set port [get_ports -quiet [lindex $row 1]]
    if { $port eq "" } {
      fail "no port [lindex $row 1] in the design"
    }
    set pairs [list [list [lindex $row 2] [get_property $port slack_max]] \
      [list [lindex $row 3] [get_property $port slack_min]]]
  }
  set label "[lindex $row 0] [lindex $row 1]"
  foreach pair $pairs {
    lassign $pair before after
    incr compared
    set same [expr { $before eq $after }]
    if { !$same && [string is double -strict $before] && [string is double -strict $after] } {
      set same [expr { abs($before - $after) <= max(0.01, 1e-6 * abs($before)) }]
    }
    if { !$same } {
      incr misses
      if { $misses <= 10 } {
        say "differs: $label $before ps with the project's constraints, $after ps with these"
      }
    }
  }
}
if { $misses } {
  fail "$misses of $compared slack figures differ from those of the project's constraints"
}
say "PASS: $sdc reads without a message and gives the same $compared slack figures"
