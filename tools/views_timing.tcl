# Cardigan-SEQ timing view of one mode at one corner, from the routed database
#   VIEWS_MODE=func VIEWS_CORNER=SS VIEWS_ODB=... VIEWS_SDC=... VIEWS_SPEF=... VIEWS_LIB=...
#   laypnr -exit -no_init tools/views_timing.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# libraries of this corner alone
# With a second corner in the session, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz \
                  OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib \
                  SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_[format $name $corner]
  }
}
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $::env(VIEWS_ODB)

# constraints of the mode on the built tree, then the wires
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# the block as built, in this mode and corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name cardigan_seq_${mode}_$corner -cell_name cardigan_seq $::env(VIEWS_LIB)
