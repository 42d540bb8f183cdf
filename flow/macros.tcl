# Cardigan-SEQ macro placement: coefficient banks by lane, accumulator banks on the long edges

source [file join [file dirname [info script]] floorplan.tcl]

set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {^g_lane\\?\[(\d)\\?\]\.u_(residue\.u_bank_a|residue\.u_bank_b|adapt\.u_bank)\.u_macro$} \
         $name -> lane bank] } {
    utl::error FLW 901 "Macro $name has no place in the floorplan."
  }

  switch $bank {
    residue.u_bank_a -
    residue.u_bank_b {
      # centred in the stripe of its lane
      set stripe_y0 [expr { $core_y0 + $lane * $stripe_h }]
      set y [snap_to [expr { $stripe_y0 + ($stripe_h - $coef_h) / 2 }] $core_y0 $macro_step_y]
      if { $compact } {
        set y [expr { $core_y0 + (1 + 6 * $lane) * $macro_step_y }]
      }
      set x [expr { $bank == "residue.u_bank_a" ? $coef_a_x : $coef_b_x }]
      set orient [expr { $bank == "residue.u_bank_a" ? "R0" : $coef_b_orient }]
    }
    adapt.u_bank {
      # lanes 0 to 3 on the south edge, 4 to 7 on the north edge
      set x [lindex $acc_x [expr { $lane % 4 }]]
      set y [expr { $lane < 4 ? $acc_south_y : $acc_north_y }]
      set orient R0
    }
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact

  # place_macro snaps to the site grid, which would leave 4 nm between the abutting banks
  if { $orient == "MY" } {
    set inst [$block findInst $name]
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr { $location_x + round($x * $dbu) - [[$inst getBBox] xMin] }] $location_y
  }
  incr placed
}

if { $placed != 24 } {
  utl::error FLW 902 "Placed $placed macros, the floorplan has places for 24."
}
