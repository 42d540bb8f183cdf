# Cardigan-SEQ compact derivative before global placement: half-density strips at the A banks' pins
#
# The A banks' 65 pins face the lane band across a 1 um halo, and global routing found the
# strip west of that halo the fullest of the core. A partial blockage there keeps the placer
# to half density, so that the pins' wires have room to fan out. It is soft, since the end
# caps of the rows stand under it, and the flow removes it after global placement, because
# DEF holds no blockage that is both soft and partial.

source [file join [file dirname [info script]] floorplan.tcl]

set strips 0
foreach inst [$block getInsts] {
  if { ![string match {*.u_residue.u_bank_a.u_macro} [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set strip [odb::dbBlockage_create $block \
    [expr { round(([$box xMin] / $dbu - $halo - $::env(FLOORPLAN_PIN_STRIP)) * $dbu) }] \
    [expr { round(([$box yMin] / $dbu - $halo) * $dbu) }] \
    [expr { round(([$box xMin] / $dbu - $halo) * $dbu) }] \
    [expr { round(([$box yMax] / $dbu + $halo) * $dbu) }]]
  $strip setMaxDensity 50
  $strip setSoft
  incr strips
}
utl::info FLW 985 "Placed $strips pin strips of $::env(FLOORPLAN_PIN_STRIP) um at half density."
