# Cardigan-SEQ before the clock tree: port buffers, root muxes at their ports, bank clock pins off the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr { 2 * $dbu }]

proc cells_on { net } {
  return [lsort -unique [lmap iterm [$net getITerms] { $iterm getInst }]]
}

proc loads_on { net } {
  return [lsort -unique [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]]
}

proc is_buffer { inst } {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr { [llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer] }]
}

proc has_inputs { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

proc place_by { inst bterm } {
  set pin [$bterm getBBox]
  set x [expr { min(max([$pin xMin], [$::core xMin] + $::margin), [$::core xMax] - $::margin) }]
  set y [expr { min(max([$pin yMin], [$::core yMin] + $::margin), [$::core yMax] - $::margin) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# port buffers
# Sign-off asks for a buffer at every port that switches. They go in here
# rather than in placement, since the scan chains reach their ports only
# after the first placement, and the placer's port buffering leaves out the
# clocks and the test controls that the constraints hold constant. The port
# keeps its net, and the cells behind the buffer move to a new one. Ports
# into the root muxes get a strong SLVT buffer, since it starts the clock
# tree.
set ::core $core
set ::margin $margin
set root_muxes {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_muxes {*}[cells_on [[$block findBTerm [get_full_name $source]] getNet]]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set cells [cells_on $net]
  if { [llength $cells] == 0 || ([llength $cells] == 1 && [is_buffer [lindex $cells 0]]) } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && ![has_inputs [$driver getInst]] } {
    continue
  }

  incr buffered
  set master BUFx4f_ASAP7_75t_R
  foreach cell $cells {
    if { $cell in $root_muxes } {
      set master BUFx12f_ASAP7_75t_SL
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_buffer_$buffered"]
  set inner [odb::dbNet_create $block "port_net_$buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect [expr { [$bterm getIoType] == "INPUT" ? $net : $inner }]
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect [expr { [$bterm getIoType] == "INPUT" ? $inner : $net }]
    }
  }
  place_by $buffer $bterm
}
utl::info FLW 950 "Buffered $buffered ports."

# The repairs take out port buffers that gain no time, unless told to keep them.
set_opt_config -keep_port_buffers 1

# root muxes
# Each clock port leads to one cell, the mux that selects scan_clk in test
# mode. The placer leaves it halfway between the clock port and scan_clk on
# the south edge; next to its own port it saves the tree 10 ps.
foreach port {core_clk reg_clk} {
  set bterm [$block findBTerm $port]
  set cells [loads_on [$bterm getNet]]
  while { [llength $cells] == 1 && [is_buffer [lindex $cells 0]] } {
    set buffer [lindex $cells 0]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] } {
        set cells [loads_on [$iterm getNet]]
      }
    }
  }
  if { [llength $cells] != 1 } {
    utl::error FLW 951 "$port leads to [llength $cells] cells, not its root mux alone."
  }
  set mux [lindex $cells 0]
  place_by $mux $bterm
  lassign [$mux getLocation] x y
  utl::info FLW 952 "Root mux [$mux getName] of $port moved to ([expr { $x / $dbu }], [expr { $y / $dbu }])."
}
detailed_placement

# bank clock pins
# The tree builder would give the banks a tree of their own, balanced apart
# from the registers. Their clock pins are taken off here, and the offset
# script hangs them on the register tree at the arrivals that it plans.
#
# A bank behind a clock gate of its own, whose gated clock drives bank clock pins alone (the
# coefficient banks of the compact derivative), keeps its pin on the gate. The gate's clock
# pin comes off the tree instead, and the offset script hangs it on the bank branch, early
# enough that the bank behind it arrives at its offset.
proc own_bank_gate { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  set gate [$driver getInst]
  set cells [get_lib_cells -quiet */[[$gate getMaster] getName]]
  if { [llength $cells] == 0 || ![get_property [lindex $cells 0] is_clock_gate] } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { $iterm != $driver && ![[[$iterm getInst] getMaster] isBlock] } {
      return ""
    }
  }
  return $gate
}

set ::bank_clock_pins {}
set ::bank_gate_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" || [$iterm getNet] == "NULL" } {
      continue
    }
    set gate [own_bank_gate [$iterm getNet]]
    if { $gate != "" } {
      set gate_clock [$gate findITerm CLK]
      if { $gate_clock == "NULL" || [$gate_clock getNet] == "NULL" } {
        utl::error FLW 954 "The clock gate [$gate getName] of [$inst getName] has no clock pin CLK on a net."
      }
      lappend ::bank_gate_pins [list [$gate getName] CLK [[$gate_clock getNet] getName] \
        [$inst getName] [[$iterm getMTerm] getName]]
      $gate_clock disconnect
      continue
    }
    lappend ::bank_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 953 "Took [llength $::bank_clock_pins] bank clock pins off the tree."
if { [llength $::bank_gate_pins] > 0 } {
  utl::info FLW 955 "Took the clock pins of [llength $::bank_gate_pins] bank clock gates off the tree."
}
