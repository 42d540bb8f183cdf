# Cardigan-SEQ scheduled clock arrivals: the banks back on the tree, then the offset table

set block [ord::get_db_block]

set ::bank_buffer BUFx16f_ASAP7_75t_SL
set ::delay_buffer BUFx4f_ASAP7_75t_R
set ::tolerance 15.0
set offset_limit 120.0
set insertion_limit 350.0

proc late_arrival { iterm } {
  set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    utl::error FLW 961 "No clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $arrival
}

proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [late_arrival $iterm] }]
  }
  return [expr { $total / [llength $iterms] }]
}

proc max_arrival { iterms } {
  return [tcl::mathfunc::max {*}[lmap iterm $iterms { late_arrival $iterm }]]
}

proc plain_name { iterm } {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc cell_is { inst property } {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr { [llength $cells] > 0 && [get_property [lindex $cells 0] $property] }]
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

proc location_of { iterm } {
  set box [$iterm getBBox]
  set dbu [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }]]
}

# the net at the top of the buffers that drive a net
proc domain_root { net } {
  while { [$net getFirstOutput] != "NULL" && [cell_is [[$net getFirstOutput] getInst] is_buffer] } {
    set net [[input_of [[$net getFirstOutput] getInst]] getNet]
  }
  return $net
}

# the nets below a net, through the register tree's buffers, that arrive by a time
proc upper_nets { top latest } {
  set nets [list $top]
  set found {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { [late_arrival [$net getFirstOutput]] > $latest } {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [cell_is $inst is_buffer] && ![string match bank_clock* [$inst getName]] } {
        lappend nets [[output_of $inst] getNet]
      }
    }
  }
  return $found
}

proc register_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { ![cell_is $inst is_clock_gate] } {
      lappend pins [sta::sta_to_db_pin $pin]
    }
  }
  return $pins
}

# Puts delay buffers in front of pins until they arrive within the tolerance
# of the target. A buffer that overshoots by more than it gains is taken back.
# With measured pins, the buffers go in front of the pins but the arrival is read at the
# measured pins: a bank behind a clock gate of its own is padded at the gate's clock pin.
proc pad_to { iterms target { measured {} } } {
  if { [llength $measured] == 0 } {
    set measured $iterms
  }
  estimate_parasitics -placement
  set arrival [max_arrival $measured]
  while { $target - $arrival > $::tolerance } {
    begin_trial
    insert_buffer -buffer_cell $::delay_buffer -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }] \
      -location [location_of [lindex $iterms 0]] -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -placement
    set padded [max_arrival $measured]
    if { abs($padded - $target) >= abs($arrival - $target) } {
      end_trial -undo
      break
    }
    end_trial -keep
    set arrival $padded
  }
  return $arrival
}

# Makes a branch from a net of the tree to the clock pins of plain banks, and
# has the tree builder buffer it.
proc build_branch { name branch_point iterms } {
  set block [ord::get_db_block]
  set branch [odb::dbNet_create $block $name]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::bank_buffer] "${name}_root"]
  [input_of $driver] connect $branch_point
  [output_of $driver] connect $branch
  $driver setLocation {*}[[[$branch_point getFirstOutput] getInst] getLocation]
  $driver setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $branch
  }
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $name
}

# Where every net below the root builds the banks more than the tolerance later than
# planned (a tree whose first branches come late), the root net itself is tried, and
# kept if it is early enough: the delay buffers below pad an early branch to its offset.
proc root_fallback { name root tries offset loads banks registers } {
  set best [lindex $tries 0]
  if { [llength $tries] > 0 && [lindex $best 2] - $offset <= $::tolerance } {
    return [lindex $best 1]
  }
  begin_trial
  build_branch $name $root $loads
  estimate_parasitics -placement
  set built [expr { [max_arrival $banks] - [mean_arrival $registers] }]
  end_trial -undo
  utl::info FLW 972 [format "Banks from the root net %s at %+.0f ps, planned %+.0f ps." [$root getName] $built $offset]
  if { $built - $offset <= $::tolerance || [llength $tries] == 0 } {
    return [$root getName]
  }
  return [lindex $best 1]
}

# offset table
set channel [open $::env(OFFSET_TABLE)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
if { [lindex $lines 0] != "sink,offset_ps,path,reason" } {
  utl::error FLW 964 "$::env(OFFSET_TABLE) does not begin with the header sink,offset_ps,path,reason."
}
set offsets {}
foreach line [lrange $lines 1 end] {
  if { ![regexp {^([^,]+),([^,]+),([^,]+),(.+)$} $line -> sink offset path reason]
       || ![string is double -strict $offset] } {
    utl::error FLW 965 "Offset row without a sink, offset, path and reason: $line"
  }
  if { abs($offset) > $offset_limit } {
    utl::error FLW 966 "The offset of $sink, $offset ps, is beyond $offset_limit ps."
  }
  dict set offsets [string map {\\ ""} $sink] $offset
}

# reference: the mean arrival of the registers without an offset, by clock
estimate_parasitics -placement
set registers {}
set unscheduled {}
set reference {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach iterm [register_pins $clock] {
    dict set registers [plain_name $iterm] $iterm
    if { ![dict exists $offsets [plain_name $iterm]] } {
      dict lappend unscheduled $name $iterm
    }
  }
  dict set reference $name [mean_arrival [dict get $unscheduled $name]]
  utl::info FLW 967 [format "%s: mean arrival %.1f ps over %d registers." $name \
    [dict get $reference $name] [llength [dict get $unscheduled $name]]]
}

# banks
set plain {}
set gated {}
set bank_pins {}
foreach entry $::bank_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$block findNet $net_name]
  dict set bank_pins [plain_name $iterm] $iterm
  if { [cell_is [[$net getFirstOutput] getInst] is_clock_gate] } {
    dict lappend gated $net_name $iterm
  } else {
    dict lappend plain [[domain_root $net] getName] $iterm
  }
}

# Banks behind a clock gate stay on the gate's own net, with a buffer beside
# them. The tree builder delays the gates to balance their registers, so
# these banks cannot come early without a copy of the gate, and they stay
# unscheduled.
dict for { net_name iterms } $gated {
  foreach iterm $iterms {
    $iterm connect [$block findNet $net_name]
  }
  insert_buffer -buffer_cell $::bank_buffer -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }] \
    -location [location_of [lindex $iterms 0]] -buffer_name bank_clock_gated -net_name bank_clock_gated
}

# The other banks' clock pins are heavy and stand far apart, so they hang on a
# branch of their own, built by the tree builder. It leaves the register tree
# at one of the nets below the root that arrive in the first 60% of the mean.
# Each is tried, and the one kept whose banks come closest to their offsets,
# each picosecond that it delays the registers counting three times.
dict for { root_name iterms } $plain {
  set root [$block findNet $root_name]
  set clock [get_name [lindex [get_property [sta::db_to_sta_pin [$root getFirstOutput]] clocks] 0]]
  set mean [dict get $reference $clock]
  set offset [tcl::mathfunc::min {*}[lmap iterm $iterms {
    expr { [dict exists $offsets [plain_name $iterm]] ? [dict get $offsets [plain_name $iterm]] : 0.0 }
  }]]
  set name "bank_clock$root_name"

  set tries {}
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] || ![cell_is [$iterm getInst] is_buffer] } {
      continue
    }
    foreach net [upper_nets [[output_of [$iterm getInst]] getNet] [expr { 0.6 * $mean }]] {
      begin_trial
      build_branch $name $net $iterms
      estimate_parasitics -placement
      set registers_mean [mean_arrival [dict get $unscheduled $clock]]
      set built [expr { [max_arrival $iterms] - $registers_mean }]
      end_trial -undo
      lappend tries [list [expr { abs($built - $offset) + 3 * max(0, $registers_mean - $mean) }] [$net getName] $built]
      utl::info FLW 973 [format "Banks from %s at %+.0f ps, planned %+.0f ps; registers %+.1f ps." \
        [$net getName] $built $offset [expr { $registers_mean - $mean }]]
    }
  }
  set chosen [root_fallback $name $root [lsort -real -index 0 $tries] $offset $iterms $iterms \
    [dict get $unscheduled $clock]]
  build_branch $name [$block findNet $chosen] $iterms
}

# Banks behind a clock gate of their own (the compact derivative's coefficient banks): the
# gates' clock pins hang on a branch in the same way, which is chosen by the arrival at the
# banks behind them, and each gate's clock pin gets the delay buffers that set its bank to
# the bank's offset.
set own_gated {}
set gated_banks {}
foreach entry [expr { [info exists ::bank_gate_pins] ? $::bank_gate_pins : {} }] {
  lassign $entry gate_name gate_pin net_name bank_name bank_pin
  set gate_iterm [[$block findInst $gate_name] findITerm $gate_pin]
  set bank_iterm [[$block findInst $bank_name] findITerm $bank_pin]
  dict lappend own_gated [[domain_root [$block findNet $net_name]] getName] [list $gate_iterm $bank_iterm]
  dict set gated_banks [plain_name $bank_iterm] [list $gate_iterm $bank_iterm]
}
dict for { root_name pairs } $own_gated {
  set gates [lmap pair $pairs { lindex $pair 0 }]
  set banks [lmap pair $pairs { lindex $pair 1 }]
  set root [$block findNet $root_name]
  set clock [get_name [lindex [get_property [sta::db_to_sta_pin [$root getFirstOutput]] clocks] 0]]
  set mean [dict get $reference $clock]
  set offset [tcl::mathfunc::min {*}[lmap iterm $banks {
    expr { [dict exists $offsets [plain_name $iterm]] ? [dict get $offsets [plain_name $iterm]] : 0.0 }
  }]]
  set name "bank_gate_clock$root_name"

  set tries {}
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] || ![cell_is [$iterm getInst] is_buffer] } {
      continue
    }
    foreach net [upper_nets [[output_of [$iterm getInst]] getNet] [expr { 0.6 * $mean }]] {
      begin_trial
      build_branch $name $net $gates
      estimate_parasitics -placement
      set registers_mean [mean_arrival [dict get $unscheduled $clock]]
      set built [expr { [max_arrival $banks] - $registers_mean }]
      end_trial -undo
      lappend tries [list [expr { abs($built - $offset) + 3 * max(0, $registers_mean - $mean) }] [$net getName] $built]
      utl::info FLW 974 [format "Gated banks from %s at %+.0f ps, planned %+.0f ps; registers %+.1f ps." \
        [$net getName] $built $offset [expr { $registers_mean - $mean }]]
    }
  }
  if { [llength $tries] == 0 } {
    utl::error FLW 975 "No net of the tree below $root_name can carry the bank gates' branch."
  }
  set chosen [root_fallback $name $root [lsort -real -index 0 $tries] $offset $gates $banks \
    [dict get $unscheduled $clock]]
  build_branch $name [$block findNet $chosen] $gates
}
dict for { sink pair } $gated_banks {
  lassign $pair gate_iterm bank_iterm
  set clock [get_name [lindex [get_property [sta::db_to_sta_pin $bank_iterm] clocks] 0]]
  set offset [expr { [dict exists $offsets $sink] ? [dict get $offsets $sink] : 0.0 }]
  set target [expr { [dict get $reference $clock] + $offset }]
  set arrival [pad_to [list $gate_iterm] $target [list $bank_iterm]]
  if { $arrival - $target > $::tolerance } {
    utl::warn FLW 962 [format "%s arrives at %.0f ps, later than its target of %.0f ps." $sink $arrival $target]
  }
}

# Delay buffers set each bank to its offset.
set by_instance {}
dict for { name iterm } $bank_pins {
  dict lappend by_instance [$iterm getInst] $iterm
}
dict for { inst iterms } $by_instance {
  set iterm [lindex $iterms 0]
  set clock [get_name [lindex [get_property [sta::db_to_sta_pin $iterm] clocks] 0]]
  set offset [expr { [dict exists $offsets [plain_name $iterm]] ? [dict get $offsets [plain_name $iterm]] : 0.0 }]
  set target [expr { [dict get $reference $clock] + $offset }]
  set arrival [pad_to $iterms $target]
  if { $arrival - $target > $::tolerance } {
    utl::warn FLW 962 [format "%s arrives at %.0f ps, later than its target of %.0f ps." \
      [string map {\\ ""} [$inst getName]] $arrival $target]
  }
}

# registers in the offset table
# An early register moves up to the net ahead of its own. A late offset is
# capped so that the register's arrival stays within the insertion limit.
dict for { sink offset } $offsets {
  if { [dict exists $bank_pins $sink] || [dict exists $gated_banks $sink] } {
    continue
  }
  if { ![dict exists $registers $sink] } {
    utl::error FLW 968 "Offset sink $sink is no register clock pin."
  }
  set iterm [dict get $registers $sink]
  set clock [get_name [lindex [get_property [sta::db_to_sta_pin $iterm] clocks] 0]]
  set target [expr { [dict get $reference $clock] + $offset }]
  if { $target > $insertion_limit } {
    utl::warn FLW 969 [format "Offset of %s capped from %.0f to %.0f ps." $sink $offset \
      [expr { $offset - $target + $insertion_limit }]]
    set target $insertion_limit
  }
  if { $target < [late_arrival $iterm] - $::tolerance } {
    set parent [[input_of [[[$iterm getNet] getFirstOutput] getInst]] getNet]
    $iterm disconnect
    $iterm connect $parent
  }
  set arrival [pad_to [list $iterm] $target]
  if { abs($arrival - $target) > $::tolerance } {
    utl::warn FLW 962 [format "%s arrives at %.0f ps, against its target of %.0f ps." $sink $arrival $target]
  }
}

# reg_clk tree against the core tree
# In the test modes scan_clk runs through both root muxes, and the reg_clk tree, far smaller,
# arrives about 100 ps before the core tree. The paths between the two then take hold
# buffers in capture. The compact derivative (BALANCE_REG_CLK = 1) delays the whole reg_clk
# tree at its root instead, which costs nothing in the functional mode, where reg_clk has
# a period of 10 ns and meets core_clk only at synchronizers.
if { [info exists ::env(BALANCE_REG_CLK)] && $::env(BALANCE_REG_CLK) == 1 } {
  set reg_pins [dict get $unscheduled reg_clk]
  set reg_root [domain_root [[lindex $reg_pins 0] getNet]]
  estimate_parasitics -placement
  set core_mean [mean_arrival [dict get $unscheduled core_clk]]
  set reg_mean [mean_arrival $reg_pins]
  utl::info FLW 976 [format "reg_clk: mean arrival %.1f ps against %.1f ps of core_clk, tree from %s." \
    $reg_mean $core_mean [$reg_root getName]]
  while { $core_mean - $reg_mean > $::tolerance } {
    set loads {}
    foreach iterm [$reg_root getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    begin_trial
    insert_buffer -buffer_cell $::delay_buffer -load_pins $loads \
      -location [location_of [$reg_root getFirstOutput]] -buffer_name reg_clock_delay -net_name reg_clock_delay
    estimate_parasitics -placement
    set padded [mean_arrival $reg_pins]
    if { abs($core_mean - $padded) >= abs($core_mean - $reg_mean) } {
      end_trial -undo
      break
    }
    end_trial -keep
    set reg_mean $padded
  }
  utl::info FLW 977 [format "reg_clk: mean arrival %.1f ps after the delay at its root." $reg_mean]
}

# offsets as built, against the mean of the registers without one
estimate_parasitics -placement
set mean [mean_arrival [dict get $unscheduled core_clk]]
set measured_banks $bank_pins
dict for { sink pair } $gated_banks {
  dict set measured_banks $sink [lindex $pair 1]
}
dict for { sink iterm } [dict merge $registers $measured_banks] {
  if { [dict exists $measured_banks $sink] || [dict exists $offsets $sink] } {
    set planned [expr { [dict exists $offsets $sink] ? [dict get $offsets $sink] : 0 }]
    utl::info FLW 970 [format "%s: planned %+.0f ps, built %+.1f ps." $sink $planned \
      [expr { [late_arrival $iterm] - $mean }]]
  }
}
utl::info FLW 971 [format "core_clk: mean arrival %.1f ps over the registers without an offset." $mean]
