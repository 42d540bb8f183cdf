# ECO 2 stage, part three: the patched DEF with the changed nets' new wiring, as the
# routed database of the ECO's run

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_4_eco2_spliced.def
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco2_load: [llength [[ord::get_db_block] getNets]] nets written to 5_route.odb"
