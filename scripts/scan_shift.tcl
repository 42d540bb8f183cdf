# Scan chains traced through the stitched layout, with the netlist and files that the shift simulation reads

package require json::write

set out_dir $::env(CHECK_SCAN_DIR)
set fault [expr { [info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : "" }]
if { $fault ni {"" se_tied cut_link capture_flip gate_open spare_loose} } {
  error "unknown fault $fault"
}
if { ![info exists ::env(PLATFORM_DIR)] } {
  error "PLATFORM_DIR names no kit platform; the Makefile sets it"
}
set platform $::env(PLATFORM_DIR)
set models $platform/verilog/stdcell
set model_files [list \
  $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $models/asap7sc7p5t_AO_RVT_TT_201020.v \
  $models/asap7sc7p5t_OA_RVT_TT_201020.v \
  $models/asap7sc7p5t_SEQ_RVT_TT_220101.v]
set macro_models {models/fakeram7_64x28.sv models/fakeregfile_64x64.sv}
set clock_to_output_ps 100
file mkdir $out_dir

proc write_file { path text } {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc is_scan_flop { master } {
  return [expr { [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" }]
}

# The spare cells of the compact levels (spare_cRC_KIND, and spare_aNN_KIND on revision B) hang every input, clock pins
# included, on the net of their cluster's tie cell (spare_cRC_tie_net) and join no chain.
set compact [expr { [info exists ::env(GRADE)] && $::env(GRADE) in {cardigan_seq_compact cardigan_seq_compact_b} }]

proc is_tied_spare { inst kind } {
  if { !$::compact || ![regexp {^(spare_[ca]\d\d)_(\w+)$} [$inst getName] -> cluster found] || $found ne $kind } {
    return 0
  }
  set tie_net ${cluster}_tie_net
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] } {
      continue
    }
    incr inputs
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie_net } {
      return 0
    }
  }
  set driver [[$inst getBlock] findInst ${cluster}_tie]
  if { $inputs == 0 || $driver eq "NULL" || ![regexp {^TIELO} [[$driver getMaster] getName]] } {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $tie_net } {
      return 1
    }
  }
  return 0
}

# Where a value on net goes in shift: scan inputs and scan_out ports, through buffers and
# inverters. Other loads are the functional logic and are passed by.
proc shift_targets { net inversions } {
  set targets {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [is_scan_flop $master] } {
      if { $pin eq "SI" } {
        lappend targets [list flop $inst $inversions]
      }
      continue
    }
    set step [expr { [regexp {^(BUF|HB)} [$master getName]] ? 0 :
                     [regexp {^INV} [$master getName]] ? 1 : -1 }]
    if { $step < 0 } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
        lappend targets {*}[shift_targets [$output getNet] [expr { $inversions + $step }]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [regexp {^scan_out\[(\d+)\]$} [$bterm getName]] } {
      lappend targets [list port $bterm $inversions]
    }
  }
  return $targets
}

proc flop_targets { inst inversions } {
  set targets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set step [expr { [[$iterm getMTerm] getName] eq "QN" ? 1 : 0 }]
    lappend targets {*}[shift_targets [$iterm getNet] [expr { $inversions + $step }]]
  }
  return $targets
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# Cells clocked from net, through the buffers and inverters of a gated clock tree
proc clocked_cells { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend cells [$inst getName]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [output_of $inst] ne "NULL" } {
      lappend cells {*}[clocked_cells [[output_of $inst] getNet]]
    }
  }
  return $cells
}

# Logic cone of a clock gate enable, back to state cells, ports and ties
proc enable_cone { net gate } {
  global cone_rows cone_seen state_index
  set name [string map {\\ ""} [$net getName]]
  if { [dict exists $cone_seen $name] } {
    return
  }
  dict set cone_seen $name 1
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" } {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    lappend cone_rows [join [list $gate [expr { [llength $ports] ? "port" : "open" }] $name [lindex $ports 0]] "\t"]
    return
  }
  set inst [$driver getInst]
  if { [dict exists $state_index [$inst getName]] } {
    lappend cone_rows [join [list $gate state $name [dict get $state_index [$inst getName]]] "\t"]
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" } {
      lappend inputs "[[$iterm getMTerm] getName]=[string map {\\ ""} [[$iterm getNet] getName]]"
      enable_cone [$iterm getNet] $gate
    }
  }
  lappend cone_rows [join [list $gate cell $name [[$inst getMaster] getName] [join $inputs ,]] "\t"]
}

foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x28.lef fakeregfile_64x64.lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# A fault run cuts the scan input of the first scan flip-flop by name.
if { $fault eq "cut_link" } {
  set names {}
  foreach inst [$block getInsts] {
    if { [is_scan_flop [$inst getMaster]] } {
      lappend names [$inst getName]
    }
  }
  [[$block findInst [lindex [lsort $names] 0]] findITerm SI] disconnect
}

# A fault run hangs the clock pin of one spare flip-flop of the compact derivative on
# scan_clk's net, so that it is a tied spare no longer.
if { $fault eq "spare_loose" } {
  set spare [$block findInst spare_c00_sdfh]
  if { $spare eq "NULL" } {
    error "fault $fault cannot be placed"
  }
  set clock_pin [$spare findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$block findBTerm scan_clk] getNet]
}

# chains, from each scan_in port to the scan_out port where the trace ends
set problems {}
set chains {}
set on_chain {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if { ![regexp {^scan_in\[(\d+)\]$} $bterm -> chain] } {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set flops {}
  set parities {}
  set inversions 0
  set targets [expr { $net eq "NULL" ? {} : [shift_targets $net 0] }]
  set length 0
  while 1 {
    if { [llength $targets] != 1 } {
      set after [string map {\\ ""} [expr { [llength $flops] == 0 ? $bterm : [lindex $flops end] }]]
      lappend problems [format "scan_chain_%d  %d shift loads after %s, where one was due" \
        $chain [llength $targets] $after]
      break
    }
    lassign [lindex $targets 0] kind object inversions
    if { $kind eq "port" } {
      regexp {^scan_out\[(\d+)\]$} [$object getName] -> output
      if { $output != $chain } {
        lappend problems "scan_chain_$chain  ends at scan_out\[$output\]"
      }
      set length [llength $flops]
      break
    }
    set name [$object getName]
    if { [dict exists $on_chain $name] } {
      lappend problems "scan_chain_$chain  meets [string map {\\ ""} $name] again, which is on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    lappend flops $name
    lappend parities $inversions
    set targets [flop_targets $object $inversions]
  }
  dict set chains $chain [dict create length $length inversions $inversions flops $flops parities $parities]
}
if { [dict size $chains] == 0 } {
  lappend problems "scan_chains  no scan_in port in $::env(CHECK_DEF)"
}

set unchained {}
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  if { [is_scan_flop [$inst getMaster]] } {
    incr scan_flops
    if { [dict exists $on_chain [$inst getName]] } {
      continue
    }
    if { [is_tied_spare $inst sdfh] } {
      lappend spare_flops [$inst getName]
    } else {
      lappend unchained [$inst getName]
    }
  }
}
if { [llength $unchained] > 0 } {
  lappend problems "scan_unchained  [llength $unchained] scan flip-flops on no chain, such as [string map {\\ ""} [lindex $unchained 0]]"
}

# A fault run ties the scan enable of one flip-flop in the middle of chain 3 low.
if { $fault eq "se_tied" } {
  if { ![dict exists $chains 3] || [dict get $chains 3 length] == 0 } {
    error "fault $fault cannot be placed"
  }
  set flops [dict get $chains 3 flops]
  set victim [$block findInst [lindex $flops [expr { [llength $flops] / 2 }]]]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] fault_tie]
  set tie_net [odb::dbNet_create $block fault_tie_low]
  [$tie findITerm L] connect $tie_net
  set enable [$victim findITerm SE]
  $enable disconnect
  $enable connect $tie_net
}

# A fault run inverts the functional input of one flip-flop in the middle of chain 5 while
# scan_mode is high, so the shift and the functional step are untouched and only capture is wrong.
if { $fault eq "capture_flip" } {
  if { ![dict exists $chains 5] || [dict get $chains 5 length] == 0 } {
    error "fault $fault cannot be placed"
  }
  set flops [dict get $chains 5 flops]
  set victim [$block findInst [lindex $flops [expr { [llength $flops] / 2 }]]]
  set data [$victim findITerm D]
  set data_net [$data getNet]
  set flip [odb::dbInst_create $block [$db findMaster XOR2xp5_ASAP7_75t_R] fault_flip]
  set flip_net [odb::dbNet_create $block fault_flip_d]
  [$flip findITerm A] connect $data_net
  [$flip findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$flip findITerm Y] connect $flip_net
  $data disconnect
  $data connect $flip_net
}

# A fault run takes the test enable of every clock gate from scan_mode, which leaves the
# gates open through capture.
if { $fault eq "gate_open" } {
  set mode_net [[$block findBTerm scan_mode] getNet]
  foreach inst [$block getInsts] {
    if { [regexp {^ICG} [[$inst getMaster] getName]] } {
      set test_enable [$inst findITerm SE]
      $test_enable disconnect
      $test_enable connect $mode_net
    }
  }
}

# A net named like a port bit that it does not reach, such as the tie net that scan_out
# had in the register-transfer level, would join that port in Verilog. It is renamed here.
set renamed {}
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if { $bterm ne "NULL" && [$bterm getNet] ne $net } {
    lappend renamed [$net getName]
    $net rename "shadow_[llength $renamed]"
  }
}

# netlist without the cells that have no function
set physical {}
set vt_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
    dict set physical [$master getName] 1
  } elseif { [regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base] } {
    dict set vt_masters [$master getName] $base
  }
}
write_verilog -remove_cells [dict keys $physical] $out_dir/netlist.v

# LVT and SLVT cells act as the RVT models
set modelled {}
foreach file $model_files {
  set channel [open $file]
  foreach name [regexp -all -line -inline {^module\s+(\w+)} [read $channel]] {
    dict set modelled $name 1
  }
  close $channel
}
set wrappers ""
dict for { name base } $vt_masters {
  if { ![dict exists $modelled ${base}_ASAP7_75t_R] } {
    error "no model of $name"
  }
  set ports {}
  set declarations {}
  foreach mterm [[$db findMaster $name] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    lappend ports [$mterm getName]
    lappend declarations "  [string tolower [$mterm getIoType]] [$mterm getName];"
  }
  append wrappers "module $name ([join $ports {, }]);\n[join $declarations "\n"]\n"
  append wrappers "  ${base}_ASAP7_75t_R rvt_cell ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);\n"
  append wrappers "endmodule\n\n"
}
write_file $out_dir/vt_cells.v $wrappers

# Flip-flop outputs change 100 ps after the clock, while every other cell and the clock
# tree switch at once, so that no flip-flop takes the new value of the one before it.
set cell_types {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [is_scan_flop $master] } {
    regexp {^(.+)_ASAP7_75t_} [$master getName] -> base
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] eq "OUTPUT" } {
        dict set cell_types ${base}_ASAP7_75t_R [$mterm getName] 1
      }
    }
  }
}
set sdf "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"[$block getName]\")\n (DIVIDER .)\n (TIMESCALE 1ps)\n"
dict for { cell_type outputs } $cell_types {
  foreach output [dict keys $outputs] {
    append sdf " (CELL (CELLTYPE \"$cell_type\") (INSTANCE *)\n"
    append sdf "  (DELAY (ABSOLUTE (IOPATH (posedge CLK) $output ($clock_to_output_ps) ($clock_to_output_ps)))))\n"
  }
}
append sdf ")\n"
write_file $out_dir/flops.sdf $sdf

# chain table for the testbench
set count [expr { [dict size $chains] == 0 ? 0 : [tcl::mathfunc::max {*}[dict keys $chains]] + 1 }]
set lengths {}
set inverted {}
for { set chain 0 } { $chain < $count } { incr chain } {
  set broken [lsearch -glob $problems "scan_chain_$chain *"]
  if { ![dict exists $chains $chain] || $broken >= 0 } {
    lappend lengths 0
    lappend inverted 0
  } else {
    lappend lengths [dict get $chains $chain length]
    lappend inverted [expr { [dict get $chains $chain inversions] % 2 }]
  }
}
write_file $out_dir/scan_chains_pkg.sv [join [list \
  "package scan_chains_pkg;" \
  "  localparam int CHAINS = $count;" \
  "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};" \
  "  localparam bit INVERTED \[CHAINS\] = '{[join $inverted {, }]};" \
  "endpackage" ""] "\n"]

write_file $out_dir/files.f [join [concat $model_files [list $out_dir/vt_cells.v] $macro_models \
  [list $out_dir/netlist.v $out_dir/scan_chains_pkg.sv scripts/scan_shift_tb.sv]] "\n"]

# State cells for the capture runs. A scan flip-flop takes its scan input and drives the
# chain from QN, so QN is the scan_in bit after load_flip inversions and reaches scan_out
# after unload_flip more.
set state_cells {}
dict for { chain facts } $chains {
  if { [lsearch -glob $problems "scan_chain_$chain *"] >= 0 } {
    continue
  }
  set position 0
  foreach name [dict get $facts flops] parity [dict get $facts parities] {
    lappend state_cells [list $name $chain $position [expr { ($parity + 1) % 2 }] \
      [expr { ([dict get $facts inversions] - $parity - 1) % 2 }]]
    incr position
  }
}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" && [$master findMTerm CLK] ne "NULL" &&
       ![regexp {^ICG} [$master getName]] && ![dict exists $on_chain [$inst getName]] &&
       [lsearch -exact $spare_flops [$inst getName]] < 0 } {
    lappend others [$inst getName]
  }
}
foreach name [lsort $others] {
  lappend state_cells [list $name -1 -1 0 0]
}

# clock gates, in name order, and the state cells that each one clocks
set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] && ![is_tied_spare $inst icg] } {
    lappend gates [$inst getName]
  }
}
set gates [lsort $gates]
set gate_of {}
foreach gate $gates {
  foreach name [clocked_cells [[[$block findInst $gate] findITerm GCLK] getNet]] {
    dict set gate_of $name [lsearch -exact $gates $gate]
  }
}

# Only the reference run deposits on the cells' internal state nets. A reference to such a
# net inside every flip-flop slowed the capture run threefold, so that run reads the pins.
set cell_rows [list "index\tname\tmaster\tchain\tposition\tload_flip\tunload_flip\tgate"]
set state_index {}
set samples {}
set deposits {}
foreach entry $state_cells {
  lassign $entry name chain position load_flip unload_flip
  set master [[$block findInst $name] getMaster]
  regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt
  if { [regexp {^(SDF[HL]|DFF[HL]QN|DFFASRHQN)x} $base] } {
    set pin QN
  } elseif { [regexp {^(DFF[HL]Q|DHL|DLL)x} $base] } {
    set pin Q
  } else {
    error "no state pin known for [$master getName]"
  }
  if { $chain >= 0 && ($pin ne "QN" || [$master findMTerm Q] ne "NULL") } {
    error "[$master getName] on chain $chain does not drive it from QN alone"
  }
  set cell "dut.\\[string map {\\ ""} $name] "
  set index [expr { [llength $cell_rows] - 1 }]
  dict set state_index $name $index
  lappend cell_rows [join [list $index [string map {\\ ""} $name] [$master getName] $chain $position \
    $load_flip $unload_flip [expr { [dict exists $gate_of $name] ? [dict get $gate_of $name] : -1 }]] "\t"]
  lappend samples "    values\[$index\] = $cell.$pin;"
  lappend deposits "    \$deposit($cell.[expr { $vt eq "R" ? "" : "rvt_cell." }]int_fwire_I$pin, state.values\[$index\]);"
}

set cone_rows [list "gate\tkind\tnet\tdetail\tinputs"]
set enable_samples {}
foreach gate $gates {
  set index [lsearch -exact $gates $gate]
  set enable [[$block findInst $gate] findITerm ENA]
  lappend cone_rows [join [list $index gate [string map {\\ ""} [[$enable getNet] getName]] [string map {\\ ""} $gate]] "\t"]
  set cone_seen {}
  enable_cone [$enable getNet] $index
  lappend enable_samples "    enables\[$index\] = dut.\\[string map {\\ ""} $gate] .ENA;"
}

# macro read registers
set macro_ports {fakeram7_64x28 {rd_out 28} fakeregfile_64x64 {rdata_out 64}}
set macro_rows [list "index\tname\tmaster\twidth"]
set macro_deposits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  if { ![dict exists $macro_ports [$master getName]] } {
    error "no read port known for [$master getName]"
  }
  lassign [dict get $macro_ports [$master getName]] port width
  set name [string map {\\ ""} [$inst getName]]
  set index [expr { [llength $macro_rows] - 1 }]
  lappend macro_rows [join [list $index $name [$master getName] $width] "\t"]
  lappend macro_deposits "    \$deposit(dut.\\$name .$port, words\[$index\]\[[expr { $width - 1 }]:0\]);"
}

write_file $out_dir/capture_cells.tsv [join $cell_rows "\n"]\n
write_file $out_dir/capture_macros.tsv [join $macro_rows "\n"]\n
write_file $out_dir/capture_gates.tsv [join $cone_rows "\n"]\n
write_file $out_dir/scan_state_cells.sv [join [list \
  "// State cells and macro read registers of the traced netlist" \
  "module scan_state_cells;" \
  "  localparam int CELLS = [expr { [llength $cell_rows] - 1 }];" \
  "  localparam int MACROS = [expr { [llength $macro_rows] - 1 }];" \
  "  localparam int GATES = [llength $gates];" \
  "  logic values \[CELLS\];" \
  "  logic \[63:0\] words \[MACROS\];" \
  "  logic enables \[GATES\];" \
  "" \
  "  task automatic sample_cells();" {*}$samples "  endtask" "" \
  "  task automatic sample_enables();" {*}$enable_samples "  endtask" "" \
  "  task automatic deposit_macros();" {*}$macro_deposits "  endtask" \
  "endmodule" ""] "\n"]
write_file $out_dir/scan_state_deposit.sv [join [list \
  "// Deposit of the state cells' values on their internal state nets" \
  "module scan_state_deposit;" \
  "  task automatic deposit_cells();" {*}$deposits "  endtask" \
  "endmodule" ""] "\n"]

set common_files [concat $model_files [list $out_dir/vt_cells.v] $macro_models \
  [list $out_dir/netlist.v $out_dir/scan_chains_pkg.sv $out_dir/scan_state_cells.sv]]
write_file $out_dir/capture_files.f [join [concat $common_files scripts/scan_capture_tb.sv] "\n"]\n
write_file $out_dir/reference_files.f [join [concat $common_files \
  [list $out_dir/scan_state_deposit.sv scripts/scan_capture_reference_tb.sv]] "\n"]\n

set entries {}
dict for { chain facts } $chains {
  dict with facts {
    lappend entries $chain [json::write object length $length inversions $inversions \
      inverted [expr { $inversions % 2 ? "true" : "false" }] \
      first [json::write string [string map {\\ ""} [lindex $flops 0]]] \
      last [json::write string [string map {\\ ""} [lindex $flops end]]]]
  }
}
set spare_fields {}
if { $compact } {
  set spare_fields [list spare_flops [llength $spare_flops]]
}
write_file $out_dir/chains.json [json::write object \
  def [json::write string $::env(CHECK_DEF)] \
  fault [json::write string $fault] \
  scan_flops $scan_flops \
  chained_flops [dict size $on_chain] \
  {*}$spare_fields \
  renamed_nets [json::write array {*}[lmap name $renamed { json::write string $name }]] \
  chains [json::write object {*}$entries] \
  problems [json::write array {*}[lmap problem $problems { json::write string $problem }]]]
