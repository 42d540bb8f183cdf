# Cardigan-SEQ after the clock tree: scheduled offsets, port budgets on the tree, repair

source [file join [file dirname [info script]] clock_offsets.tcl]

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

# worst ends by corner
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1
}
report_tns -digits 1
report_clock_skew -digits 1
