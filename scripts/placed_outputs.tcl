# Output setup at SS on a placed DEF, ideal clocks and placement wire estimates: the
# clamped pins out_data[14k] and the worst of the others
#   CHECK_DEF=... CHECK_SDC=... openroad -exit -no_init scripts/placed_outputs.tcl

set check placed_outputs
source [file join [file dirname [info script]] check_common.tcl]

read_lef_libraries
read_ss_libraries
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set others {}
for { set bit 0 } { $bit < 112 } { incr bit } {
  set path [find_timing_paths -to [get_ports "out_data\[$bit\]"] -path_delay max]
  if { $path eq "" } {
    error "out_data\[$bit\] has no timed path"
  }
  set slack [get_property $path slack]
  if { $bit % 14 == 0 } {
    puts [format "clamped out_data\[%d\] %.1f ps from %s" $bit $slack \
      [get_full_name [get_property $path startpoint]]]
  } else {
    lappend others [list $slack $bit]
  }
}
lassign [lindex [lsort -real -index 0 $others] 0] slack bit
puts [format "worst of the other %d pins out_data\[%d\] %.1f ps" [llength $others] $bit $slack]
