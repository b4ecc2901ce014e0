# Limber-DCC lane constraints (ps, fF)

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

# Set the period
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
if {$mode eq "shift"} {
    set core_period 10000.0
    set budget_period 10000.0
}

# Clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Add 10% on the SRAMs because they have a typical view only.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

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
    # Hold test_mode low in the flow because it is static and only holds the
    # clock gates open.
    set_case_analysis 0 [get_ports test_mode]
}

# Boundary drive and load
# DCC_VIEWS leaves the clock port undriven while the timing views are
# written, because write_timing_model would add that buffer to every arc.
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

# Beat and configuration inputs
# The broadcast register stands in the strip beside the column and drives the
# in_ and cfg_ pins of four lanes. Its clock to output (50 ps), up to 150 um
# of repeated wire (200 ps) and the uncertainty (25 ps) come to 275 ps, which
# 35% of the period (343 ps) covers.
set beat_inputs [get_ports {in_* cfg_*}]
set_input_delay {*}$core_reference -max [expr {0.35 * $budget_period}] $beat_inputs
set_input_delay {*}$core_reference -min 0 $beat_inputs

# Reset input
# core_rst_n is a synchronous reset here. It comes from the top's reset
# synchronizer in the south strip, up to 400 um away, so its 50 ps clock to
# output and 350 ps of wire get 45% (441 ps).
set_input_delay {*}$core_reference -max [expr {0.45 * $budget_period}] [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]

# Word outputs
# The return register stands just beyond the east edge, in the central strip
# for the west column and in the east strip for the east column. Its wire and
# setup take about 150 ps, so 35% leaves the lane 612 ps after the uncertainty.
set word_outputs [get_ports out_*]
set_output_delay {*}$core_reference -max [expr {0.35 * $budget_period}] $word_outputs
set_output_delay {*}$core_reference -min 0 $word_outputs

# Scan and test ports
# Shift mode gives the specification's scan budgets. Functional mode reads no
# chain, and gives half the period to the top's wires between the lane's scan
# pins and its own, which have 10% outside. The flow keeps only their hold,
# which shift needs; shift mode times the scan_en tree, whose value it leaves
# free.
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]
if {$mode eq "shift"} {
    set_input_delay {*}$core_reference -max [expr {0.50 * $budget_period}] $scan_inputs
    set_output_delay {*}$core_reference -max [expr {0.40 * $budget_period}] $scan_outputs
} elseif {$mode eq "func"} {
    set_input_delay {*}$core_reference -max [expr {0.50 * $budget_period}] $scan_inputs
    set_output_delay {*}$core_reference -max [expr {0.50 * $budget_period}] $scan_outputs
}
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
