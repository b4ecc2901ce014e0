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

# Clock leaves
# Every register gets a leaf cell of its own group (config.mk gives the
# group's size and span): a copy of its clock gate, or a buffer if it is
# ungated, and the tree is built to the leaf cells only
# (flow/dcc_top/clock_leaves.tcl). This replaces the split of each gate into
# copies of 32 flops with subtrees of their own, and the three region trees
# of the ungated registers, whose port registers reached their clock 109.3 ps
# before the register mean in run top_17's sign-off.
source $::env(TOP_FLOW_DIR)/clock_leaves.tcl
set leaf_nets [build_clock_leaves $::env(TOP_CLOCK_LEAF_LIMIT) $::env(TOP_CLOCK_LEAF_SPAN) \
  $::env(TOP_CLOCK_LEAF_GATE) $::env(TOP_CLOCK_LEAF_BUFFER)]
# The tree builder of this OpenROAD has no -skip_nets. Given the clock ports'
# nets with -clk_nets, it builds no tree behind a clock gate or a buffer on
# them, so the leaf nets stay as they are.
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$root_nets}"
puts "Clock tree: trees on $root_nets only, [llength $leaf_nets] leaf nets below them"
