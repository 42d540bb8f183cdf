# Cardigan-SEQ ECO 1: a clock gate in front of each coefficient bank's clock pin

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set_propagated_clock [all_clocks]

set gate_masters {}
foreach name $::env(ECO_GATE_CELLS) {
  lappend gate_masters [$db findMaster $name]
}
set tie_master [$db findMaster $::env(ECO_TIE_CELL)]
foreach master [concat $gate_masters [list $tie_master]] {
  if { $master eq "NULL" } {
    error "eco_gates: a cell of ECO_GATE_CELLS or ECO_TIE_CELL is not in the libraries"
  }
}

proc pin_of { inst direction } {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type eq "POWER" || $type eq "GROUND" } {
      continue
    }
    if { ($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]) } {
      return $iterm
    }
  }
  error "eco_gates: [$inst getName] has no signal $direction pin"
}

proc arrival { iterm } {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    error "eco_gates: no clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

# banks and the gate names of the register-transfer level
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x28" } {
    continue
  }
  if { ![regexp {^(.*)u_bank_([ab])\.u_macro$} [$inst getName] -> prefix side] } {
    error "eco_gates: bank [$inst getName] is not named as a lane's bank A or B"
  }
  lappend banks [list $inst "${prefix}u_bank_${side}_gate.u_icg" "${prefix}bank_${side}_clk"]
}
if { [llength $banks] != 16 } {
  error "eco_gates: [llength $banks] coefficient banks found, not 16"
}

# A gate between the leaf buffer and the pin delays the bank by the gate. Where
# the leaf buffer clocks the bank alone, the gate can instead go ahead of it and
# take its clock one level up the tree, which still adds the gate's delay less
# the wire's, or take the leaf buffer's place: the gate then takes its clock one
# level up the tree and drives the bank's clock pin itself, so that the bank
# sees the gate's delay where it saw the buffer's. The placement is frozen, so
# the leaf buffer stays placed; its input moves from the clock to the gate's
# test-enable tie, and it drives nothing. Each bank gets the form and gate cell
# of ECO_GATE_CELLS whose arrival comes closest to the bank's arrival as built.
proc connect_gate { form bank gate tie gate_net tie_net } {
  set clock_pin [$bank findITerm clk]
  set enable [[$bank findITerm ce_in] getNet]
  set leaf_net [$clock_pin getNet]
  # nets other than the gate's own whose pins change
  set extra {}
  if { $form eq "after_leaf" } {
    $clock_pin disconnect
    [$gate findITerm CLK] connect $leaf_net
    $clock_pin connect $gate_net
  } else {
    set leaf_input [pin_of [[$leaf_net getFirstOutput] getInst] in]
    set parent [$leaf_input getNet]
    $leaf_input disconnect
    [$gate findITerm CLK] connect $parent
    if { $form eq "in_place_of_leaf" } {
      $clock_pin disconnect
      $clock_pin connect $gate_net
      $leaf_input connect $tie_net
      lappend extra $leaf_net
    } else {
      $leaf_input connect $gate_net
    }
  }
  [$gate findITerm GCLK] connect $gate_net
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $tie_net
  [pin_of $tie out] connect $tie_net
  return $extra
}

proc is_buffer { inst } {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr { [llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer] }]
}

proc place_at_pin { inst iterm } {
  set box [$iterm getBBox]
  $inst setLocation [expr { [$box xMin] - [[$inst getMaster] getWidth] }] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc build_gate { form master entry } {
  lassign $entry bank gate_name net_name
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block $master $gate_name]
  set tie [odb::dbInst_create $block $::tie_master "[string range $gate_name 0 end-6]_test_en_tie"]
  set gate_net [odb::dbNet_create $block $net_name]
  set tie_net [odb::dbNet_create $block "[string range $gate_name 0 end-6]_test_en"]
  set extra [connect_gate $form $bank $gate $tie $gate_net $tie_net]
  place_at_pin $gate [$bank findITerm clk]
  place_at_pin $tie [$bank findITerm clk]
  return [list $gate $tie $gate_net $tie_net $extra]
}

# The global router records every net that the edits touch from here on.
global_route -start_incremental

estimate_parasitics -placement
set as_built {}
foreach entry $banks {
  dict set as_built [lindex $entry 0] [arrival [[lindex $entry 0] findITerm clk]]
}
# An ICG takes longer than a buffer, so the gates leave the banks later than
# built in every form. The branch above them is therefore first moved up the
# tree, and each bank then takes the gate that brings it closest to its arrival
# as built. Three moves are tried on each buffer above the banks that clocks
# every bank: a bypass, which hangs its loads on its input net; a lift, which
# hangs its own input one level higher, on the input net of the buffer that
# drives it, so that the banks skip that buffer while the registers below it
# keep it; and a branch of its own, a new buffer of branch_cells on that higher
# net that drives its input alone, for a tree whose higher net is too weak to
# take the lifted buffer's load. A move is judged by the banks' distance from
# their arrivals as built once each takes the gate of its own trials whose
# delay best makes up the move's shift. A move must not shift the registers'
# clocks: each picosecond that it moves their mean arrival, earlier or later,
# counts three times (earlier registers launch earlier, which takes hold margin
# from the banks' inputs). A bypassed buffer stays placed, since the placement
# is frozen, and drives nothing; a branch buffer goes into the fill nearest the
# pin that it taps.
set branch_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set branch_masters [lmap name $branch_cells { $db findMaster $name }]
if { "NULL" in $branch_masters } {
  error "eco_gates: a cell of the branch buffers is not in the libraries"
}
set branch_buffer ""

proc register_mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc bypass { buffer } {
  set input [[pin_of $buffer in] getNet]
  foreach iterm [sinks [[pin_of $buffer out] getNet]] {
    $iterm disconnect
    $iterm connect $input
  }
}

# the buffer that drives a buffer's input, or "" where a buffer does not
proc upper_buffer { buffer } {
  set net [[pin_of $buffer in] getNet]
  if { [$net getFirstOutput] eq "NULL" || ![is_buffer [[$net getFirstOutput] getInst]] } {
    return ""
  }
  return [[$net getFirstOutput] getInst]
}

proc lift { buffer } {
  set input [pin_of $buffer in]
  set upper [[pin_of [upper_buffer $buffer] in] getNet]
  $input disconnect
  $input connect $upper
}

# a new buffer on the net above a buffer's driver, which drives that buffer's input alone
proc branch { buffer master } {
  set block [ord::get_db_block]
  set tap [pin_of [upper_buffer $buffer] in]
  set input [pin_of $buffer in]
  # An instance and a net of one name make the timer read the net's nodes in the
  # parasitics as the instance's pins, so the two are named apart.
  set new [odb::dbInst_create $block $master bank_clock_branch_buffer]
  set net [odb::dbNet_create $block bank_clock_branch]
  [pin_of $new in] connect [$tap getNet]
  [pin_of $new out] connect $net
  $input disconnect
  $input connect $net
  place_at_pin $new $tap
  set ::branch_buffer [list $new $tap]
  return $net
}

# the move, the nets whose pins it changes, and the words that name it
proc move { kind buffer } {
  if { $kind eq "bypass" } {
    set nets [list [[pin_of $buffer in] getNet] [[pin_of $buffer out] getNet]]
    bypass $buffer
    return $nets
  }
  set nets [list [[pin_of $buffer in] getNet] [[pin_of [upper_buffer $buffer] in] getNet]]
  if { $kind eq "lift" } {
    lift $buffer
  } else {
    lappend nets [branch $buffer [[ord::get_db] findMaster [lindex $kind 1]]]
  }
  return $nets
}

proc move_name { kind buffer } {
  if { $kind eq "" } {
    return "no move"
  }
  if { $kind eq "bypass" } {
    return "bypass of [plain [$buffer getName]]"
  }
  if { $kind eq "lift" } {
    return "lift of [plain [$buffer getName]] over [plain [[upper_buffer $buffer] getName]]"
  }
  return "branch of [plain [$buffer getName]] past [plain [[upper_buffer $buffer] getName]] by [lindex $kind 1]"
}

# each form and gate cell on one bank, alone: {distance form master arrival}, nearest first
proc gate_tries { entry before } {
  set bank [lindex $entry 0]
  set clock_pin [$bank findITerm clk]
  set forms {after_leaf}
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  if { [is_buffer $leaf] && [llength [sinks [$clock_pin getNet]]] == 1 } {
    lappend forms ahead_of_leaf in_place_of_leaf
  }
  set tries {}
  foreach form $forms {
    foreach master $::gate_masters {
      begin_trial
      build_gate $form $master $entry
      estimate_parasitics -placement
      set after [arrival $clock_pin]
      end_trial -undo
      lappend tries [list [expr { abs($after - $before) }] $form $master $after]
      puts [format "eco_gates: %s %s %s: bank clock %.1f ps as built, %.1f ps with the gate" \
        [plain [$bank getName]] $form [$master getName] $before $after]
    }
  }
  return [lsort -real -index 0 $tries]
}

# what each gate adds to its bank on the tree as built
set gate_delays {}
foreach entry $banks {
  set bank [lindex $entry 0]
  set before [dict get $as_built $bank]
  dict set gate_delays $bank [lmap try [gate_tries $entry $before] { expr { [lindex $try 3] - $before } }]
}

# buffers above the banks, with the banks that each one clocks
set clocked {}
foreach entry $banks {
  set bank [lindex $entry 0]
  set net [[$bank findITerm clk] getNet]
  while { [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { ![is_buffer $driver] } {
      break
    }
    dict lappend clocked $driver $bank
    set net [[pin_of $driver in] getNet]
  }
}
set candidates {}
dict for { driver banks_below } $clocked {
  if { [llength [lsort -unique $banks_below]] == [llength $banks] } {
    lappend candidates $driver
  }
}

# the banks' mean distance from their arrivals as built, each with the gate that best
# makes up its shift
proc bank_error { } {
  set total 0.0
  dict for { bank before } $::as_built {
    set shift [expr { [arrival [$bank findITerm clk]] - $before }]
    set total [expr { $total + [tcl::mathfunc::min {*}[lmap delay [dict get $::gate_delays $bank] {
      expr { abs($shift + $delay) } }]] }]
  }
  return [expr { $total / [dict size $::as_built] }]
}

set register_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    lappend register_pins $pin
  }
}
estimate_parasitics -placement
set register_before [register_mean $register_pins]
set tries [list [list [bank_error] "" "" 0.0 [bank_error]]]
foreach buffer $candidates {
  set kinds {bypass}
  if { [upper_buffer $buffer] ne "" } {
    lappend kinds lift {*}[lmap name $branch_cells { list branch $name }]
  }
  foreach kind $kinds {
    begin_trial
    move $kind $buffer
    estimate_parasitics -placement
    set delay [expr { [register_mean $register_pins] - $register_before }]
    set error [bank_error]
    lappend tries [list [expr { $error + 3 * abs($delay) }] $kind $buffer $delay $error]
    end_trial -undo
    set branch_buffer ""
  }
}
foreach try $tries {
  lassign $try score kind buffer delay error
  puts [format "eco_gates: %s: banks %.1f ps from their arrivals as built on average with their gates, registers %+.1f ps, score %.1f" \
    [move_name $kind $buffer] $error $delay $score]
}
lassign [lindex [lsort -real -index 0 $tries] 0] - kind moved
set bypass_nets {}
if { $kind ne "" } {
  puts "eco_gates: [move_name $kind $moved] kept"
  set bypass_nets [move $kind $moved]
}

# the gates, on the tree as moved
set built {}
foreach entry $banks {
  set bank [lindex $entry 0]
  set before [dict get $as_built $bank]
  lassign [lindex [gate_tries $entry $before] 0] - form master after
  dict set built [$bank getName] [list $form $before [build_gate $form $master $entry]]
  puts [format "eco_gates: %s takes %s %s, bank clock %.1f ps against %.1f ps as built" \
    [plain [$bank getName]] [$master getName] $form $after $before]
}
estimate_parasitics -placement
puts [format "eco_gates: registers %+.1f ps on average" [expr { [register_mean $register_pins] - $register_before }]]
foreach entry $banks {
  set bank [lindex $entry 0]
  puts [format "eco_gates: %s: bank clock %.1f ps, %.1f ps as built" [plain [$bank getName]] \
    [arrival [$bank findITerm clk]] [dict get $as_built $bank]]
}

# placement: each gate and its tie side by side in the row span nearest the
# bank's clock pin that holds nothing but fill, and that fill taken out
set new_cells {}
dict for { name record } $built {
  lassign [lindex $record 2] gate tie
  lappend new_cells $gate $tie
}
if { $branch_buffer ne "" } {
  lappend new_cells [lindex $branch_buffer 0]
}
set blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "NONE"
       || $inst in $new_cells } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y [expr { round(0.27 * $dbu) }] } {
    dict lappend blocked $y [list [$box xMin] [$box xMax]]
  }
}
proc free_span { row width pin_x pin_y } {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [lsort -integer -index 0 [expr { [dict exists $::blocked $y] ? [dict get $::blocked $y] : {} }]]
  set site [[$row getSite] getWidth]
  set best {}
  set from [$box xMin]
  foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
    lassign $span left right
    set gap_end [expr { min($left, [$box xMax]) }]
    if { $gap_end - $from >= $width } {
      set x [expr { min($gap_end - $width, max($from, $pin_x - $width)) }]
      set x [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
      if { $x >= $from && $x + $width <= $gap_end } {
        set distance [expr { abs($x + $width - $pin_x) + abs($y - $pin_y) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $x $y [$row getOrient]]
        }
      }
    }
    set from [expr { max($from, $right) }]
  }
  return $best
}

# each gate and its tie beside the bank's clock pin, and a branch buffer beside the pin
# that it taps
set placements {}
dict for { name record } $built {
  lassign [lindex $record 2] gate tie
  lappend placements [list [list $gate $tie] [[[$block findInst $name] findITerm clk] getBBox] \
    "[plain $name]'s clock pin"]
}
if { $branch_buffer ne "" } {
  lassign $branch_buffer buffer tap
  lappend placements [list [list $buffer] [$tap getBBox] "the branch's tap"]
}
set fill_removed 0
set rows [$block getRows]
foreach placement $placements {
  lassign $placement cells pin label
  set pin_x [$pin xMin]
  set pin_y [$pin yMin]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    if { abs([$box yMin] - $pin_y) > 4.0 * $dbu || [$box xMin] > $pin_x } {
      continue
    }
    set found [free_span $row $width $pin_x $pin_y]
    if { $found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0]) } {
      set best $found
    }
  }
  if { $best eq "" } {
    error "eco_gates: no span of fill beside $label holds its cells"
  }
  lassign $best - x y orient
  set right [expr { $x + $width }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell yMin] == $y && [$cell xMax] > $x && [$cell xMin] < $right } {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend blocked $y [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    incr x [[$inst getMaster] getWidth]
  }
}

# legalization as a check: every cell is locked but the new ones, which must stay
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 } {
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    if { ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
}
set placed [lmap inst $new_cells { $inst getLocation }]
detailed_placement
if { [lmap inst $new_cells { $inst getLocation }] ne $placed } {
  error "eco_gates: legalization moved a new cell"
}
dict for { inst state } $held {
  lassign $state status location
  if { [$inst getLocation] ne $location } {
    error "eco_gates: [$inst getName] moved in legalization"
  }
  $inst setPlacementStatus $status
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco_gates: %s placed at (%.3f, %.3f)" [plain [$inst getName]] [expr { $x / $dbu }] [expr { $y / $dbu }]]
}
check_placement

# nets whose pins changed
set changed {}
dict for { name record } $built {
  lassign [lindex $record 2] gate tie gate_net tie_net extra
  foreach iterm [$gate getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      dict set changed [$iterm getNet] 1
    }
  }
  foreach net $extra {
    dict set changed $net 1
  }
}

foreach net $bypass_nets {
  dict set changed $net 1
}

# nets with wire or via shapes on M1 to M2 over a new cell
set boxes [lmap inst $new_cells { $inst getBBox }]
proc over_new_cell { x y } {
  foreach box $::boxes {
    if { $x >= [$box xMin] - 100 && $x <= [$box xMax] + 100 && $y >= [$box yMin] - 100 && $y <= [$box yMax] + 100 } {
      return 1
    }
  }
  return 0
}
proc segment_over_new_cell { x1 y1 x2 y2 } {
  foreach box $::boxes {
    if { max($x1, $x2) >= [$box xMin] - 100 && min($x1, $x2) <= [$box xMax] + 100
         && max($y1, $y2) >= [$box yMin] - 100 && min($y1, $y2) <= [$box yMax] + 100 } {
      return 1
    }
  }
  return 0
}
set low_layers {M1 M2}
set obstructed {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [dict exists $changed $net] } {
    continue
  }
  $decoder begin $wire
  set layer ""
  set last ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { $layer in $low_layers && ($last eq "" ? [over_new_cell $x $y] : [segment_over_new_cell {*}$last $x $y]) } {
        dict set obstructed $net 1
        break
      }
      set last [list $x $y]
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if { ($bottom in $low_layers || $top in $low_layers) && $last ne "" && [over_new_cell {*}$last] } {
        dict set obstructed $net 1
        break
      }
      set layer [expr { $layer eq $bottom ? $top : $bottom }]
    }
  }
}

# rerouting
set rerouted [concat [dict keys $changed] [dict keys $obstructed]]
foreach net $rerouted {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [dict keys $changed] {
  puts "eco_gates: pins changed on [plain [$net getName]]"
}
foreach net [dict keys $obstructed] {
  puts "eco_gates: obstructed by a new cell: [plain [$net getName]]"
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_eco_gates_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if { $violations > 0 } {
  error "eco_gates: the router left $violations violations ($drc_report)"
}

# fill and supplies
set before_fill [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set fill_added [expr { [llength [$block getInsts]] - $before_fill }]
global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "eco_gates: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_placement

puts "eco_gates: [dict size $built] gates, [llength $new_cells] cells added, $fill_removed fill cells removed, $fill_added inserted"
puts "eco_gates: [dict size $changed] nets with changed pins and [dict size $obstructed] obstructed nets rerouted, $violations router violations"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
