# Placed timing of a layout run at SS and FF, with where the worst paths lose time
#   RUN_DIR=build/layout/results/asap7/cardigan_seq/RUN laypnr -exit -threads 8 tools/layout_timing.tcl

set run $::env(RUN_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# libraries, as the flow reads them
define_corners slow fast
foreach vt {RVT LVT} {
  foreach name [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz \
                  OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib \
                  SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
    read_liberty -corner slow $lib_dir/asap7sc7p5t_[format $name SS]
    read_liberty -corner fast $lib_dir/asap7sc7p5t_[format $name FF]
  }
}
foreach macro {fakeram7_64x28 fakeregfile_64x64} {
  read_liberty -corner slow $lib_dir/$macro.lib
  read_liberty -corner fast $lib_dir/$macro.lib
}

read_db $run/3_place.odb
read_sdc $run/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# summary
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_min_period

# worst ends and paths at SS
report_checks -path_delay max -corner slow -group_path_count 15 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew input_pin} -digits 1
report_failing_paths -format tsv -slack_max 25 -max_count 40 -scene slow
