# Scan chains traced through the stitched layout, with the netlist and files that the shift simulation reads

package require json::write

set out_dir $::env(CHECK_SCAN_DIR)
set fault [expr { [info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : "" }]
if { $fault ni {"" se_tied cut_link} } {
  error "unknown fault $fault"
}
set platform /opt/orfs/flow/platforms/asap7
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
    set targets [flop_targets $object $inversions]
  }
  dict set chains $chain [dict create length $length inversions $inversions flops $flops]
}
if { [dict size $chains] == 0 } {
  lappend problems "scan_chains  no scan_in port in $::env(CHECK_DEF)"
}

set unchained {}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [is_scan_flop [$inst getMaster]] } {
    incr scan_flops
    if { ![dict exists $on_chain [$inst getName]] } {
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

set entries {}
dict for { chain facts } $chains {
  dict with facts {
    lappend entries $chain [json::write object length $length inversions $inversions \
      inverted [expr { $inversions % 2 ? "true" : "false" }] \
      first [json::write string [string map {\\ ""} [lindex $flops 0]]] \
      last [json::write string [string map {\\ ""} [lindex $flops end]]]]
  }
}
write_file $out_dir/chains.json [json::write object \
  def [json::write string $::env(CHECK_DEF)] \
  fault [json::write string $fault] \
  scan_flops $scan_flops \
  chained_flops [dict size $on_chain] \
  renamed_nets [json::write array {*}[lmap name $renamed { json::write string $name }]] \
  chains [json::write object {*}$entries] \
  problems [json::write array {*}[lmap problem $problems { json::write string $problem }]]]
