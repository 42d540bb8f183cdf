# Cardigan-SEQ scan swap: every flip-flop but the reset synchronizer stages becomes a scan flip-flop

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 921 "The netlist has no scan_en port."
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# The scan twin has more pins than the plain flip-flop, so the instance is
# made anew under the same name rather than swapped in place.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^u_(core|reg)_reset_sync\.} $name] } {
    incr kept
    continue
  }
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt] } {
    utl::error FLW 922 "$name is a [$master getName], which has no scan twin."
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]

  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

if { $swapped == 0 } {
  utl::error FLW 923 "No flip-flop was swapped to scan."
}
utl::info FLW 924 "Swapped $swapped flip-flops to scan, kept $kept in the reset synchronizers."
