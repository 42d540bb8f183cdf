# Netlist of a layout database for the equivalence check
read_db $::env(ODB)
if { [info exists ::env(ECO2_MAP)] && $::env(ECO2_MAP) ne "" } {
  set ::env(ECO2_DESTROY_WIRES) 0
  source $::env(ECO2_SCRIPT_DIR)/eco2_spares.tcl
}
write_verilog $::env(OUT)
