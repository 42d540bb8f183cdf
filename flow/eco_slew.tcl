# Cardigan-SEQ slew ECO on the routed layout: drivers that leave a load over the slew
# limit, less a margin, at SS, and the faster threshold voltage that mends each.
# OpenROAD: ECO_DEF, ECO_SDC, ECO_SWAPS (written), ECO_MARGIN (percent), PLATFORM_DIR

# The router's own timer put 96 ps on loads of a resistive net that extraction and
# sign-off put at 328 ps (layout run g1200_r2), so the slews are read here from the
# extracted routing. A cell of the next threshold voltage has the same footprint and
# pins, so a swap needs no new routing.

foreach name {ECO_DEF ECO_SDC ECO_SWAPS ECO_MARGIN PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    error "eco_slew: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set margin [expr { $::env(ECO_MARGIN) / 100.0 }]

# libraries at SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    set views [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    if { [llength $views] != 1 } {
      error "eco_slew: [llength $views] SS views of $family $vt"
    }
    read_liberty [lindex $views 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# layout and its extracted wires
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# A net named like an instance reads back as that instance's pin.
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
  }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_SWAPS)].spef
write_spef $spef
read_spef $spef

# Loads over the limit less the margin, by their net's driver. The constraints' own
# limit, tightened by the margin, stands in for the cells' 320 ps while the report runs.
set slew_limit [expr { 320.0 * (1.0 - $margin) }]
set_max_transition $slew_limit [current_design]
proc slow_drivers {} {
  set drivers {}
  with_output_to_variable report { report_check_types -max_slew -violators -max_count 100000 -digits 3 }
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} [string trim $line] -> name limit slew] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      set pin [get_ports -quiet $name]
      if { [llength $pin] != 1 } {
        error "eco_slew: no pin $name"
      }
      error "eco_slew: port $name over the slew limit, which a swap can't mend"
    }
    if { [get_property $pin direction] eq "output" } {
      set driver $pin
    } else {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if { [llength $driver] != 1 } {
      error "eco_slew: [llength $driver] drivers on the net of $name"
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if { ![dict exists $drivers $cell] || [dict get $drivers $cell] < $slew } {
      dict set drivers $cell $slew
    }
  }
  return $drivers
}

# R to L to SL, with the same footprint
proc faster_master { master_name } {
  foreach { from to } {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [string match *$from $master_name] } {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# A driver already at the fastest threshold voltage whose loads stay under the 320 ps
# limit itself is left for sign-off's slew check, and named; one over the limit stops the stage.
set swaps {}
set left {}
for { set round 1 } { $round <= 3 } { incr round } {
  set drivers [dict remove [slow_drivers] {*}[dict keys $left]]
  puts "eco_slew: round $round, [dict size $drivers] drivers leave a load over [format %.0f $slew_limit] ps"
  if { [dict size $drivers] == 0 } {
    break
  }
  dict for { name slew } $drivers {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "eco_slew: no instance $name in the layout"
    }
    set old [[$inst getMaster] getName]
    set new [faster_master $old]
    if { $new eq "" || [$db findMaster $new] eq "NULL" } {
      if { $slew > 320.0 } {
        error "eco_slew: $name ($old) leaves [format %.1f $slew] ps and has no faster threshold voltage"
      }
      dict set left $name $slew
      puts [format "eco_slew: %s (%s) leaves %.1f ps, under the 320 ps limit but inside the margin, with no faster threshold voltage" $name $old $slew]
      continue
    }
    replace_cell $name $new
    dict set swaps $name [list [expr { [dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $old }] $new]
    puts [format "eco_slew: %s %s to %s, worst load %.1f ps" $name $old $new $slew]
  }
}
if { [dict size [dict remove [slow_drivers] {*}[dict keys $left]]] > 0 } {
  error "eco_slew: loads still over the limit less the margin after three rounds"
}

set channel [open $::env(ECO_SWAPS) w]
dict for { name masters } $swaps {
  puts $channel "$name [lindex $masters 0] [lindex $masters 1]"
}
close $channel
puts "eco_slew: [dict size $swaps] swaps written to $::env(ECO_SWAPS)"
