# Limber-DCC top constraints (ps, fF)

# Select the mode
# DCC_MODE is func or shift for sign-off. The flows set none and get merged,
# which is func with scan_en left free, so that shift paths get hold repair.
set mode merged
if {[info exists ::env(DCC_MODE)]} {
    set mode $::env(DCC_MODE)
}
if {$mode ni {func shift merged}} {
    error "DCC_MODE must be func, shift or merged, not $mode"
}

# Set the periods
# The flows place and repair at PERIOD = 940 for a 40 ps setup margin and
# keep the port budgets at BUDGET_PERIOD, 980 unless given.
set core_period 980.0
if {[info exists ::env(PERIOD)]} {
    set core_period $::env(PERIOD)
}
set budget_period 980.0
if {[info exists ::env(BUDGET_PERIOD)]} {
    set budget_period $::env(BUDGET_PERIOD)
}
set ctl_period 5000.0
if {$mode eq "shift"} {
    set core_period 10000.0
    set budget_period 10000.0
    set ctl_period 10000.0
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$mode eq "func"} {
    # Hold scan_en and test_mode low because functional use keeps them at 0.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Hold test_mode high, as in every test cycle. scan_en stays free, so that
    # both its transitions to the scan enable pins and the capture cycle
    # (scan_en low), with core_rst_n through the synchronizers' test bypass,
    # are timed at the tester clock along with the shift paths.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Hold test_mode low in the flow because it is static, and its bypass of
    # the reset synchronizers is timed in shift mode.
    set_case_analysis 0 [get_ports test_mode]
}

# Slew limit on every pin
# The lanes' timing views carry no max_transition, so without a design limit
# nets into the lanes go unchecked: run top_16's placement left a broadcast
# net to four lanes at 2,116 ps of slew. The value is the cells' own limit.
set_max_transition 320 [current_design]

# Boundary drive and load
# DCC_VIEWS leaves the clock ports undriven while the hand-off timing views
# are written, because write_timing_model would add that buffer to every arc.
if {[info exists ::env(DCC_VIEWS)] && $::env(DCC_VIEWS)} {
    set driven_inputs [all_inputs -no_clocks]
} else {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ctl_reference [at_mean_arrival ctl_clk]

# Read port
set read_ports [get_ports rd_*]
set_input_delay {*}$core_reference -max [expr {0.50 * $budget_period}] $read_ports
set_input_delay {*}$core_reference -min 0 $read_ports

# Write port
set write_ports [get_ports wr_*]
set_output_delay {*}$core_reference -max [expr {0.40 * $budget_period}] $write_ports
set_output_delay {*}$core_reference -min 0 $write_ports

# Register port
set register_inputs [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set register_outputs [get_ports {ctl_ack ctl_rdata*}]
set_input_delay {*}$ctl_reference -max [expr {0.45 * $ctl_period}] $register_inputs
set_input_delay {*}$ctl_reference -min 0 $register_inputs
set_output_delay {*}$ctl_reference -max [expr {0.45 * $ctl_period}] $register_outputs
set_output_delay {*}$ctl_reference -min 0 $register_outputs

# Scan and test ports
# Shift mode gives the specification's scan budgets. Functional mode reads no
# chain, so it leaves the scan ports a nominal 10% outside share. The flow
# keeps only their hold, which shift needs; shift mode times the scan_en
# tree, whose value it leaves free. The top's ctl_clk flops form chain 32 (scan_stitch.tcl of the
# top's flow), so that chain's ports are timed against ctl_clk.
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain != 32} {
        lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
        lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
    }
}
set ctl_scan_input [get_ports {scan_in[32]}]
set ctl_scan_output [get_ports {scan_out[32]}]
if {$mode eq "shift"} {
    set input_share 0.50
    set output_share 0.40
} else {
    set input_share 0.10
    set output_share 0.10
}
if {$mode ne "merged"} {
    set_input_delay {*}$core_reference -max [expr {$input_share * $budget_period}] $core_scan_inputs
    set_output_delay {*}$core_reference -max [expr {$output_share * $budget_period}] $core_scan_outputs
    set_input_delay {*}$ctl_reference -max [expr {$input_share * $ctl_period}] $ctl_scan_input
    set_output_delay {*}$ctl_reference -max [expr {$output_share * $ctl_period}] $ctl_scan_output
}
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$ctl_reference -min 0 $ctl_scan_input
set_output_delay {*}$ctl_reference -min 0 $ctl_scan_output

# Asynchronous resets
# Both resets are asserted asynchronously and reach only the synchronizers'
# clears, or the bypass in test mode. Bound each to one period of its clock
# and leave removal to the synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $ctl_period -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]

# Configuration and status crossings
# Only the holding registers and the handshake toggles cross between the
# clocks. Bound them to one core period to keep a loop round as specified,
# and leave hold out because the toggles pass two-stage synchronizers and the
# holding registers are stable for two cycles of the capturing clock.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]
