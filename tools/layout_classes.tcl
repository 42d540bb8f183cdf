# Worst setup path by class of a placed or globally routed stage at SS, ideal or built clocks
#   RUN_DIR=... STAGE=3_place|5_1_grt laypnr -exit -threads 4 tools/layout_classes.tcl

set run $::env(RUN_DIR)
set stage $::env(STAGE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# libraries, as the flow reads them
define_corners slow fast
foreach vt {RVT LVT SLVT} {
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

read_db $run/$stage.odb
read_sdc $run/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage == "5_1_grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc cells { pattern } {
  return [get_cells -quiet -hierarchical $pattern]
}

# classes by their start and end
set lanes {g_lane\[*\]}
set residue [concat [cells "$lanes.u_residue.loop_*"] [cells "$lanes.u_residue.residue*"]]
set classes [list \
  "input bus"                   [list -from [get_ports in_*]] \
  "output bus"                  [list -to [get_ports out_*]] \
  "coefficient read"            [list -from [cells "$lanes.u_residue.u_bank_?.u_macro"]] \
  "residue loop"                [list -from $residue -to $residue] \
  "block carry"                 [list -from [cells "u_history.carry*"] -to [cells "u_history.carry*"]] \
  "accumulator read-add-write"  [list -from [cells "$lanes.u_adapt.*"] -to [cells "$lanes.u_adapt.*"]] \
  "history chain"               [list -from [cells "u_history.g_slot*"] -to [cells "u_history.*"]] \
  "register port in"            [list -from [get_ports reg_*]] \
  "register port out"           [list -to [get_ports reg_*]] \
  "worst of any class"          {}]

foreach { name arguments } $classes {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$arguments]
  if { [llength $paths] == 0 } {
    puts "class \"$name\": no path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "class \"%s\": slack %.1f ps from %s to %s" $name \
    [expr { [get_property $path slack] }] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
