# Cardigan-SEQ pin placement: data west to east in slot order, register port north, scan south

source [file join [file dirname [info script]] floorplan.tcl]

# Pins sit on the die edge, centred on a track: M4 for the west and east
# edges, M5 for the north and south edges.
proc place_side_pin { name side position } {
  lassign [ord::get_die_area] x0 y0 x1 y1
  set track_offset 0.012
  set track_pitch 0.048
  set on_track [snap_to $position $track_offset $track_pitch]
  switch $side {
    west { place_pin -pin_name $name -layer M4 -location [list $x0 $on_track] -force_to_die_boundary }
    east { place_pin -pin_name $name -layer M4 -location [list $x1 $on_track] -force_to_die_boundary }
    north { place_pin -pin_name $name -layer M5 -location [list $on_track $y1] -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location [list $on_track $y0] -force_to_die_boundary }
  }
}

# west: samples of slot k in the stripe of lane k, control at the middle
set west_mid [expr { $core_y0 + $lanes / 2 * $stripe_h }]
set west_control [dict create core_rst_n -0.9 in_valid -0.3 in_phase 0.3 core_clk 0.9]

# east: slots in order over the stretch between the accumulator banks
set east_slot_h [expr { ($east_open_y1 - $east_open_y0) / $lanes }]
set east_mid [expr { $east_open_y0 + $lanes / 2 * $east_slot_h }]

# north: register port over the coefficient band, west to east
set north_order [list reg_clk reg_rst_n reg_req reg_we]
for { set bit 0 } { $bit < 10 } { incr bit } { lappend north_order "reg_addr\[$bit\]" }
for { set bit 0 } { $bit < 32 } { incr bit } { lappend north_order "reg_wdata\[$bit\]" }
lappend north_order reg_ack
for { set bit 0 } { $bit < 32 } { incr bit } { lappend north_order "reg_rdata\[$bit\]" }
set north_pitch [expr { ($coef_band_x1 - $lane_band_x1 - 1.0) / ([llength $north_order] - 1) }]

# south: one pin pair under each core chain's strip, kept clear of the accumulator banks
set core_chains 15
set south_blocked {}
foreach x $acc_x {
  lappend south_blocked [list [expr { $x - $halo }] [expr { $x + $acc_w + $halo }]]
}
proc clear_of_banks { x blocked } {
  foreach span $blocked {
    lassign $span lo hi
    if { $x > $lo - 1.0 && $x < $hi + 1.0 } {
      return [expr { $x - $lo < $hi - $x ? $lo - 1.0 : $hi + 1.0 }]
    }
  }
  return $x
}
set reg_chain_x [expr { ($lane_band_x1 + $coef_band_x1) / 2 + 1.0 }]
set south_control [dict create scan_clk -1.0 scan_mode 0.0 scan_en 1.0]
set south_control_x [expr { $core_x0 + 4 * $core_w / $core_chains }]

set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  if { [regexp {^in_data\[(\d+)\]$} $name -> bit] } {
    set lane [expr { $bit / 12 }]
    set y [expr { $core_y0 + $lane * $stripe_h + 1.5 + ($bit % 12) * ($stripe_h - 3.0) / 11 }]
    place_side_pin $name west $y
  } elseif { [dict exists $west_control $name] } {
    place_side_pin $name west [expr { $west_mid + [dict get $west_control $name] }]
  } elseif { [regexp {^out_data\[(\d+)\]$} $name -> bit] } {
    set slot [expr { $bit / 14 }]
    set y [expr { $east_open_y0 + $slot * $east_slot_h + 0.5 + ($bit % 14) * ($east_slot_h - 1.0) / 13 }]
    place_side_pin $name east $y
  } elseif { $name == "out_valid" } {
    place_side_pin $name east $east_mid
  } elseif { [set index [lsearch -exact $north_order $name]] >= 0 } {
    place_side_pin $name north [expr { $lane_band_x1 + 0.5 + $index * $north_pitch }]
  } elseif { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain] } {
    if { $chain < $core_chains } {
      set x [expr { $core_x0 + ($chain + 0.5) * $core_w / $core_chains }]
    } else {
      set x $reg_chain_x
    }
    set x [clear_of_banks $x $south_blocked]
    place_side_pin $name south [expr { $kind == "in" ? $x - 0.5 : $x + 0.5 }]
  } elseif { [dict exists $south_control $name] } {
    place_side_pin $name south [expr { $south_control_x + [dict get $south_control $name] }]
  } else {
    utl::error FLW 911 "Port $name has no place on the die edge."
  }
  incr placed
}
utl::info FLW 912 "Placed $placed pins."
