# Cardigan-SEQ after the clock tree: scheduled offsets, port budgets on the tree, repair

source [file join [file dirname [info script]] clock_offsets.tcl]

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands. Both test modes run scan_clk through both
# root muxes, so registers of the two trees meet at the synchronizers, the
# command and read-data words and the scan ports, where the functional mode
# times no hold. Repair sees all three modes. The test scenes come before
# their constraints, which take the port budgets from the tree's arrivals.
set ::clock_tree_built 1
read_sdc -mode func $::env(LAYOUT_SDC)
foreach mode {shift capture} {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  estimate_parasitics -placement
  read_sdc -mode $mode $::env([string toupper $mode]_SDC)
}
set_mode func

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

# worst ends by scene
set scenes $::env(CORNERS)
foreach mode {shift capture} {
  lappend scenes {*}[lmap corner $::env(CORNERS) { string cat ${mode}_$corner }]
}
foreach scene $scenes {
  report_checks -path_delay min_max -scene $scene -group_path_count 1 -format end -digits 1
}
report_tns -digits 1
report_clock_skew -digits 1
