# Cardigan-SEQ checks after placement: constraints, macros and supplies

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set faults {}

# constraints that match nothing, read again from the source file
utl::redirectStringBegin
read_sdc $::env(LAYOUT_SDC)
set sdc_messages [utl::redirectStringEnd]
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|does nothing} $line] } {
    lappend faults "constraint: $line"
  }
}

# unconstrained endpoints
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
if { [regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_report -> count] } {
  set names [lrange [lmap line [split $setup_report "\n"] { string trim $line }] 1 5]
  lappend faults "$count unconstrained endpoints, such as [join $names {, }]"
}

# legal placement
if { [catch { check_placement } message] } {
  lappend faults "placement: $message"
}

# macros: locked, turned N or FS only (the compact derivative's B banks also FN, mirrored to
# face east, which abut their lane's A bank rather than stand on the site grid), inside the
# core, on the rows and sites
set core [$block getCoreArea]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {LOCKED FIRM} } {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set orients {R0 MX}
  if { [info exists ::env(GRADE)] && $::env(GRADE) in {cardigan_seq_compact cardigan_seq_compact_b}
       && [string match {*.u_residue.u_bank_b.u_macro} $name] } {
    lappend orients MY
  }
  if { [$inst getOrient] ni $orients } {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name reaches outside the core"
  }
  # the lower left corner, which is the origin of a macro turned N
  set x [$box xMin]
  set y [$box yMin]
  set on_sites [expr { ($x - [$core xMin]) % $site_w == 0 }]
  if { [lsearch -exact $orients MY] >= 0 } {
    set partner [$block findInst [string map {u_bank_b u_bank_a} $name]]
    set on_sites [expr { $partner != "NULL" && $x == [[$partner getBBox] xMax] }]
  }
  if { !$on_sites || ($y - [$core yMin]) % $row_h != 0 } {
    lappend faults "macro $name at ([expr { $x / $dbu }], [expr { $y / $dbu }]) is off the placement grid"
  }
}
if { $macros != 24 } {
  lappend faults "$macros macros in the design, not 24"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { $unconnected > 0 } {
  lappend faults "$unconnected supply pins unconnected, such as $example"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend faults "supply $net: $message"
  }
}

if { [llength $faults] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp-failed.odb
  foreach fault $faults {
    utl::warn FLW 941 $fault
  }
  utl::error FLW 942 "Checks after placement failed; the design is in 3_5_place_dp-failed.odb."
}
utl::info FLW 943 "Constraints, macros and supplies pass after placement."
