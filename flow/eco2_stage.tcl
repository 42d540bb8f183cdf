# ECO 2 stage, part one: the mapping on a copy of the derivative's routed database, written
# as DEF with the changed nets unrouted

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc

# Cells that the flow added after its last global connection (port and tree buffers) have
# their supply pins tied in the final stage's DEF only; tie them here too, so that the DEF
# that this stage writes keeps every supply connection of the derivative's.
global_connect
set ::env(ECO2_DESTROY_WIRES) 1
source $::env(ECO2_SCRIPT_DIR)/eco2_spares.tcl
write_def $::env(RESULTS_DIR)/5_4_eco2_patched.def
