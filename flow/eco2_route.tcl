# ECO 2 stage, part two: a scratch session from the DEF in which every unchanged net is a
# special net, so that the router lays only the changed nets and moves no other wire

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_4_eco2_held.def

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco2_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco2_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "eco2_route: $violations router violations"
write_def $::env(RESULTS_DIR)/5_4_eco2_routed.def
