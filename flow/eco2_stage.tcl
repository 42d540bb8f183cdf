# ECO 2 stage, part one: the mapping on a copy of the derivative's routed database, written
# as DEF with the changed nets unrouted

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set ::env(ECO2_DESTROY_WIRES) 1
source $::env(ECO2_SCRIPT_DIR)/eco2_spares.tcl
write_def $::env(RESULTS_DIR)/5_4_eco2_patched.def
