# Cardigan-SEQ floorplan geometry, read by the pin and macro scripts

proc snap_to { value origin step } {
  return [expr { $origin + round(($value - $origin) / $step) * $step }]
}

proc snap_down { value origin step } {
  return [expr { $origin + floor(($value - $origin) / $step + 1e-6) * $step }]
}

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# core outline
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / $dbu }]
set core_y0 [expr { [$core yMin] / $dbu }]
set core_x1 [expr { [$core xMax] / $dbu }]
set core_y1 [expr { [$core yMax] / $dbu }]
set core_w [expr { $core_x1 - $core_x0 }]
set core_h [expr { $core_y1 - $core_y0 }]

set die [$block getDieArea]
set die_x0 [expr { [$die xMin] / $dbu }]
set die_y0 [expr { [$die yMin] / $dbu }]
set die_x1 [expr { [$die xMax] / $dbu }]
set die_y1 [expr { [$die yMax] / $dbu }]

set site_w 0.054
set row_h 0.27

# Macro origins step by 2.16 um in y, a whole number of rows and of M4
# tracks, so that the macro pins on M4 land on tracks.
set macro_step_y 2.16

# bands, west to east
set lane_band_x1 [expr { $core_x0 + 0.30 * $core_w }]
set coef_band_x1 [expr { $core_x0 + 0.53 * $core_w }]
set lanes 8
set stripe_h [expr { $core_h / $lanes }]
set halo 2.0

# coefficient banks, A and B side by side in each lane stripe
set coef_w 14.63
set coef_h 6.0
set coef_gap 6.0
set coef_b_orient R0
set acc_w 8.36
set acc_h 28.0

# The compact outline (GRADE cardigan_seq_compact or cardigan_seq_compact_b) is set in flow/config.mk
# and packs the bands: 1 um halos, a lane band of FLOORPLAN_LANE_BAND um, and bank B
# mirrored to abut bank A, its pins facing east. The coefficient banks keep the 2.16 um grid
# and stand at a pitch of 12.96 um from 2.16 um above the core's south edge, so that the
# channels between the pairs are all 4.96 um wide; each bank stays inside its lane's stripe
# of 12.69 um.
set compact [expr { [info exists ::env(GRADE)] && $::env(GRADE) in {cardigan_seq_compact cardigan_seq_compact_b} }]
if { $compact } {
  set halo 1.0
  set coef_gap 0.0
  set coef_b_orient MY
  set lane_band_x1 [snap_to [expr { $core_x0 + $::env(FLOORPLAN_LANE_BAND) }] $core_x0 $site_w]
}
set coef_pair_w [expr { 2 * $coef_w + $coef_gap }]
if { $compact } {
  set coef_a_x [snap_to [expr { $lane_band_x1 + $halo }] $core_x0 $site_w]
} else {
  set coef_a_x [snap_to \
    [expr { $lane_band_x1 + ($coef_band_x1 - $lane_band_x1 - $coef_pair_w) / 2 }] \
    $core_x0 $site_w]
}
set coef_b_x [snap_to [expr { $coef_a_x + $coef_w + $coef_gap }] $core_x0 $site_w]
# Bank B abuts bank A exactly. Their blockages on M1 to M4 reach the macro edges, and the
# gap of 4 nm that the site grid leaves broke the metal spacing rule on every layer.
if { $compact } {
  set coef_b_x [expr { $coef_a_x + $coef_w }]
}
if { $compact } {
  set coef_band_x1 [expr { $coef_b_x + $coef_w + $halo }]
}

# Accumulator banks: the last one stands at the core's east edge, and the
# four share what is left east of bank B so that each has the same strip of
# adaptation logic to its west.
set acc_west_limit [expr { $coef_b_x + $coef_w + $halo }]
set acc_logic_w [expr { ($core_x1 - $acc_west_limit - 4 * $acc_w - 7 * $halo) / 4 }]
set acc_pitch [expr { $acc_w + 2 * $halo + $acc_logic_w }]
set acc_x {}
for { set slot 0 } { $slot < 4 } { incr slot } {
  set x [expr { $core_x1 - $acc_w - (3 - $slot) * $acc_pitch }]
  lappend acc_x [snap_down $x $core_x0 $site_w]
}
set acc_south_y $core_y0
set acc_north_y [snap_down [expr { $core_y1 - $acc_h }] $core_y0 $macro_step_y]

# open stretch of the east edge between the south and north accumulator banks
set east_open_y0 [expr { $acc_south_y + $acc_h + $halo }]
set east_open_y1 [expr { $acc_north_y - $halo }]
