# Cardigan-SEQ abstract, physical netlist and parasitics, from the routed database
#   VIEWS_ODB=... VIEWS_LEF=... VIEWS_PHYSICAL=... VIEWS_SPEF_STEM=DIR/cardigan_seq laypnr -exit -no_init tools/views_layout.tcl

read_db $::env(VIEWS_ODB)

# abstract
# The grid and the wires take every layer from M1 to M9 all over the die, so
# each is blocked whole. The signal pins and the M9 straps stay pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# netlist for the top's LVS, with fillers, taps, decaps and supplies
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL)

# parasitics
# ASAP7's rules hold one process corner, so the three files carry the same
# wires. Each is named by its corner, to be read beside that corner's view.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $::env(VIEWS_SPEF_STEM)_$corner.spef
}
