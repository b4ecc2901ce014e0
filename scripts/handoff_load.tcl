# Hand-off design loading

# Read the libraries, the design and its wires
# A netlist (.v) instead of a database serves a check before the layout.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [file extension $::env(HANDOFF_DB)] eq ".odb" } {
  read_db $::env(HANDOFF_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {} }] {
    read_lef $lef
  }
  read_verilog $::env(HANDOFF_DB)
  link_design $::env(DESIGN_NAME)
}
if { $::env(HANDOFF_SPEF) ne "none" } {
  read_spef $::env(HANDOFF_SPEF)
}
