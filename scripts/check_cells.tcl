# Hold buffers, SLVT share and utilization by floorplan band (fault runs: CHECK_FAULT=hold_flood or slvt_swap)

set check cells
source [file join [file dirname [info script]] check_common.tcl]

set hold_limit_pct 10.0
# The specification allows 32% SLVT. The project keeps its own budget of 20% of the cells,
# so that leakage and the hold that the fast corner needs stay reasonable.
set slvt_limit_pct 20.0

proc overlap { first second } {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set dx [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set dy [expr { min($ay1, $by1) - max($ay0, $by0) }]
  return [expr { $dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0 }]
}

# The floorplan script runs in a procedure of its own, so that its variables stay there.
proc floorplan_edges { file } {
  source $file
  set edges {}
  foreach name {core_x0 core_y0 core_x1 core_y1 lane_band_x1 coef_band_x1 halo} {
    if { ![info exists $name] } {
      error "$file sets no $name"
    }
    lappend edges [set $name]
  }
  return $edges
}

# Area of clip that the boxes cover, each point once
proc covered_area { boxes clip } {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr { max($x0, $cx0) }]
    set y0 [expr { max($y0, $cy0) }]
    set x1 [expr { min($x1, $cx1) }]
    set y1 [expr { min($y1, $cy1) }]
    if { $x1 > $x0 && $y1 > $y0 } {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $clipped {
        lassign $box bx0 by0 bx1 by1
        if { $bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1 } {
          set area [expr { $area + double($x1 - $x0) * ($y1 - $y0) }]
          break
        }
      }
    }
  }
  return $area
}

proc percent { part whole } {
  return [format %.2f [expr { 100.0 * $part / $whole }]]
}

if { [catch {
  if { ![info exists ::env(CHECK_DEF)] } {
    error "CHECK_DEF names no layout"
  }
  set def_file $::env(CHECK_DEF)
  set floorplan_file [expr { [info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "flow/floorplan.tcl" }]
  set allow_unrouted [expr { [info exists ::env(CHECK_UNROUTED)] && $::env(CHECK_UNROUTED) }]
  require_files [list $def_file $floorplan_file]

  # The compact derivative's spare cells (spare_cRC_KIND, spare_cRC_tie) are counted apart
  # from the function's cells. Its floorplan reads the lane band's width from the flow
  # settings, which only the layout flow exports.
  set compact [expr { [info exists ::env(GRADE)] && $::env(GRADE) in {cardigan_seq_compact cardigan_seq_compact_b} }]
  if { $compact && ![info exists ::env(FLOORPLAN_LANE_BAND)] } {
    set ::env(FLOORPLAN_LANE_BAND) [exec make --no-print-directory -s -f flow/config.mk GRADE=$::env(GRADE) \
      --eval {flow-setting: ; @echo $(FLOORPLAN_LANE_BAND)} flow-setting]
    if { ![string is double -strict $::env(FLOORPLAN_LANE_BAND)] } {
      error "flow/config.mk sets no FLOORPLAN_LANE_BAND for $::env(GRADE)"
    }
  }

  # On a metal-only ECO the spares that its mapping wires into the function count as
  # function cells. The floorplan check judges their wiring.
  set spare_map [expr { [info exists ::env(CHECK_SPARE_MAP)] ? $::env(CHECK_SPARE_MAP) : "" }]
  set mapped_spares {}
  if { $spare_map ne "" } {
    if { !$compact } {
      error "CHECK_SPARE_MAP is set, but only the compact derivative has spare cells"
    }
    require_files [list $spare_map]
    set channel [open $spare_map]
    set lines [split [read $channel] "\n"]
    close $channel
    set header_seen 0
    set line_number 0
    foreach line $lines {
      incr line_number
      set line [string trim $line]
      if { $line eq "" || [string match "#*" $line] } {
        continue
      }
      if { !$header_seen } {
        if { $line ne "instance,kind,pin,connect" } {
          error "$spare_map line $line_number is not the header instance,kind,pin,connect: $line"
        }
        set header_seen 1
        continue
      }
      set fields [split $line ,]
      if { [llength $fields] != 4 || ![regexp {^(pin:\S+/\w+|net:\S+|tie)$} [lindex $fields 3]] } {
        error "$spare_map line $line_number is not instance,kind,pin,connect: $line"
      }
      lassign $fields name kind
      if { [regexp {^spare_[ca]\d\d_(\w+)$} $name -> name_kind] } {
        if { $kind ne $name_kind || $kind in {sdfh icg tie} } {
          error "$spare_map line $line_number puts $name to use as $kind"
        }
        dict set mapped_spares $name 0
      }
    }
    if { [dict size $mapped_spares] == 0 } {
      error "$spare_map maps no spare cell"
    }
  }

  read_lef_libraries
  read_def $def_file
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set area_unit [expr { $dbu * $dbu }]

  set routed [is_routed $block]
  if { !$routed && !$allow_unrouted } {
    error "$def_file is not routed; CHECK_UNROUTED=1 measures a placement"
  }

  # Fault runs: hold-named buffers worth 12% of the cell area, or two in five cells made SLVT.
  if { $fault eq "hold_flood" } {
    set cell_area 0.0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] eq "CORE" } {
        set cell_area [expr { $cell_area + [[$inst getMaster] getArea] }]
      }
    }
    set buffer [$db findMaster BUFx4_ASAP7_75t_R]
    set core [$block getCoreArea]
    set added 0
    while { $added * [$buffer getArea] < 0.12 * $cell_area } {
      set inst [odb::dbInst_create $block $buffer "hold[expr { 900000 + $added }]"]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
      incr added
    }
  } elseif { $fault eq "slvt_swap" } {
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if { [incr index] % 5 < 2 && [regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base] } {
        set slvt [$db findMaster ${base}_ASAP7_75t_SL]
        if { $slvt ne "NULL" } {
          $inst swapMaster $slvt
        }
      }
    }
  } elseif { $fault ne "" } {
    error "unknown fault $fault"
  }

  # bands of the floorplan script, west to east over the core's height
  lassign [floorplan_edges $floorplan_file] core_x0 core_y0 core_x1 core_y1 lane_band_x1 coef_band_x1 halo
  set halo_dbu [expr { round($halo * $dbu) }]
  set bands [list \
    lane [list $core_x0 $lane_band_x1] \
    coefficient [list $lane_band_x1 $coef_band_x1] \
    history [list $coef_band_x1 $core_x1]]
  set band_totals {}
  dict for { band span } $bands {
    lassign $span x0 x1
    dict set band_totals $band [dict create \
      box [list [expr { round($x0 * $dbu) }] [expr { round($core_y0 * $dbu) }] \
               [expr { round($x1 * $dbu) }] [expr { round($core_y1 * $dbu) }]] \
      cells 0.0 taps 0.0 macros 0.0 halos 0.0 spares 0.0]
  }

  # every instance by kind
  set counts [dict create cells 0 macros 0 taps 0 fill 0 hold 0 delay 0 R 0 L 0 SL 0 spares 0 spare_ties 0 \
    used_spares 0]
  set areas [dict create cells 0.0 macros 0.0 taps 0.0 hold 0.0 R 0.0 L 0.0 SL 0.0 spares 0.0 spare_ties 0.0 \
    used_spares 0.0]
  set halo_boxes {}
  set hold_masters {}
  set hold_insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr { [$master getArea] / $area_unit }]
    switch -- [$master getType] {
      BLOCK {
        set kind macros
      }
      CORE_WELLTAP {
        set kind taps
      }
      CORE_SPACER -
      CORE_ANTENNACELL {
        dict incr counts fill
        continue
      }
      default {
        set kind cells
        if { $compact && [regexp {^spare_([ca]\d\d)_(\w+)$} [$inst getName] -> cluster spare_kind] } {
          set kind spares
          if { [dict exists $mapped_spares [$inst getName]] } {
            set kind cells
            dict set mapped_spares [$inst getName] 1
            dict incr counts used_spares
            dict set areas used_spares [expr { [dict get $areas used_spares] + $area }]
          } elseif { $spare_kind eq "tie" } {
            dict incr counts spare_ties
            dict set areas spare_ties [expr { [dict get $areas spare_ties] + $area }]
          } elseif { $spare_map eq "" } {
            # Without a mapping every spare must still be tied off, or its count would be wrong.
            foreach iterm [$inst getITerms] {
              if { [$iterm isInputSignal] && ([$iterm getNet] eq "NULL"
                   || [[$iterm getNet] getName] ne "spare_${cluster}_tie_net") } {
                error "[$inst getName] [[$iterm getMTerm] getName] is off its tie net; a level with used\
                  spares needs its mapping in CHECK_SPARE_MAP"
              }
            }
          }
        }
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr { [dict get $areas $kind] + $area }]

    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set grown [lmap edge $box step [list -$halo_dbu -$halo_dbu $halo_dbu $halo_dbu] {
      expr { $edge + $step }
    }]
    dict for { band totals } $band_totals {
      set share [expr { [overlap $box [dict get $totals box]] / $area_unit }]
      dict set band_totals $band $kind [expr { [dict get $totals $kind] + $share }]
      if { $kind eq "macros" } {
        set blocked [expr { [overlap $grown [dict get $totals box]] / $area_unit }]
        dict set band_totals $band halos [expr { [dict get $band_totals $band halos] + $blocked }]
      }
    }
    if { $kind eq "macros" } {
      lappend halo_boxes $grown
    }

    if { $kind ne "cells" } {
      continue
    }
    if { ![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master_name -> function vt] } {
      error "no threshold voltage in the cell name $master_name"
    }
    dict incr counts $vt
    dict set areas $vt [expr { [dict get $areas $vt] + $area }]
    set buffer_like [regexp {^(BUF|HB)} $function]
    if { [string match HB* $function] } {
      dict incr counts delay
    }

    # Hold repair names each cell that it adds hold followed by a serial number.
    if { [regexp {^hold\d+$} [$inst getName]] } {
      if { !$buffer_like } {
        error "[$inst getName] is a $master_name, not a buffer or delay cell"
      }
      dict incr counts hold
      dict set areas hold [expr { [dict get $areas hold] + $area }]
      dict incr hold_masters $master_name
      lappend hold_insts $inst
    }
  }
  if { [dict get $counts cells] == 0 } {
    error "no standard cell in $def_file"
  }
  set missing [dict keys [dict filter $mapped_spares value 0]]
  if { [llength $missing] > 0 } {
    error "[llength $missing] spares of $spare_map are not in $def_file, such as [lindex $missing 0]"
  }

  # The repair logs tell how many hold buffers went in. Later steps may take some out,
  # so the layout can hold fewer by name, but never more, and not none when some went in.
  set inserted ""
  if { [info exists ::env(CHECK_REPAIR_LOGS)] } {
    set logs [glob -nocomplain {*}$::env(CHECK_REPAIR_LOGS)]
    if { [llength $logs] == 0 } {
      error "no repair log matches $::env(CHECK_REPAIR_LOGS)"
    }
    set inserted 0
    foreach log $logs {
      set channel [open $log]
      foreach { line count } [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
        incr inserted $count
      }
      close $channel
    }
    set named [dict get $counts hold]
    if { $named > $inserted || ($inserted > 0 && $named == 0) } {
      error "$named cells named as hold buffers, where the repair logs tell of $inserted"
    }
  }

  # Hold buffers by the paths that they serve, from the pins that their buffer chains
  # end at: scan inputs and outputs for shift, the crossing registers of the register port (whose
  # hold only the test modes time, with both trees on scan_clk) for capture, the rest
  # functional. A chain that ends at pins of two kinds counts as shared.
  set path_kinds [dict create shift {0 0.0} capture {0 0.0} functional {0 0.0} shared {0 0.0}]
  # Those in front of the accumulator banks of the adaptation lanes, whose read-add-write
  # is the tightest loop of the lanes, are counted apart as well.
  set accumulator_buffers 0
  foreach inst $hold_insts {
    set kinds {}
    set accumulator 0
    set front [list $inst]
    set seen [dict create [$inst getName] 1]
    while { [llength $front] > 0 } {
      set front [lassign $front current]
      foreach output [$current getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach port [[$output getNet] getBTerms] {
          dict set kinds [expr { [string match scan_out* [$port getName]] ? "shift" : "functional" }] 1
        }
        foreach load [[$output getNet] getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set load_inst [$load getInst]
          if { [regexp {^(BUF|HB)} [[$load_inst getMaster] getName]] } {
            if { ![dict exists $seen [$load_inst getName]] } {
              dict set seen [$load_inst getName] 1
              lappend front $load_inst
            }
          } elseif { [regexp {^g_lane\\?\[\d\\?\]\.u_adapt\.u_bank\.u_macro$} [$load_inst getName]] } {
            set accumulator 1
            dict set kinds functional 1
          } elseif { [[$load getMTerm] getName] eq "SI" } {
            dict set kinds shift 1
          } elseif { [regexp {^u_reg_port\.(cmd_|rdata_q)} [$load_inst getName]] } {
            dict set kinds capture 1
          } else {
            dict set kinds functional 1
          }
        }
      }
    }
    if { [dict size $kinds] == 0 } {
      error "hold buffer [$inst getName] drives no pin"
    }
    incr accumulator_buffers $accumulator
    set kind [expr { [dict size $kinds] == 1 ? [lindex [dict keys $kinds] 0] : "shared" }]
    lassign [dict get $path_kinds $kind] kind_count kind_area
    dict set path_kinds $kind [list [incr kind_count] \
      [expr { $kind_area + [[$inst getMaster] getArea] / $area_unit }]]
  }

  # The halos of the compact derivative's abutting banks overlap and count once.
  if { $compact } {
    dict for { band totals } $band_totals {
      dict set band_totals $band halos [expr { [covered_area $halo_boxes [dict get $totals box]] / $area_unit }]
    }
  }

  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $area_unit }]
  set macro_area [dict get $areas macros]
  set placed_area [expr { [dict get $areas cells] + [dict get $areas taps] + [dict get $areas spares] }]
  set band_cells 0.0
  set blocked_area 0.0
  set band_rows {}
  dict for { band totals } $band_totals {
    lassign [dict get $totals box] x0 y0 x1 y1
    set band_area [expr { double($x1 - $x0) * ($y1 - $y0) / $area_unit }]
    set cells [expr { [dict get $totals cells] + [dict get $totals taps] }]
    set spares [dict get $totals spares]
    set macros [dict get $totals macros]
    set free_area [expr { $band_area - [dict get $totals halos] }]
    set band_cells [expr { $band_cells + $cells + $spares }]
    set blocked_area [expr { $blocked_area + [dict get $totals halos] }]
    set spare_fields [expr { $compact ? [list spare_area_um2 [format %.1f $spares]] : {} }]
    lappend band_rows $band [json::write object \
      x0_um [format %.3f [expr { $x0 / $dbu }]] x1_um [format %.3f [expr { $x1 / $dbu }]] \
      area_um2 [format %.1f $band_area] cell_area_um2 [format %.1f $cells] {*}$spare_fields \
      macro_area_um2 [format %.1f $macros] free_area_um2 [format %.1f $free_area] \
      utilization_pct [percent [expr { $cells + $spares + $macros }] $band_area] \
      cell_density_pct [percent [expr { $cells + $spares }] $free_area]]
    dict set band_totals $band utilization [percent [expr { $cells + $spares + $macros }] $band_area]
    dict set band_totals $band density [percent [expr { $cells + $spares }] $free_area]
  }

  # The bands must hold every cell, or the floorplan script and the layout disagree.
  if { abs($band_cells - $placed_area) > 0.001 * $placed_area } {
    error [format "the bands hold %.1f um2 of %.1f um2 of cells" $band_cells $placed_area]
  }
} message] } {
  fail_to_run $message
}

set cell_count [dict get $counts cells]
set cell_area [dict get $areas cells]
set hold_pct [percent [dict get $areas hold] $cell_area]
set slvt_pct [percent [dict get $counts SL] $cell_count]
# LVT has no limit of its own; its share is reported beside SLVT's
set lvt_pct [percent [dict get $counts L] $cell_count]

set rows {}
if { $hold_pct > $hold_limit_pct } {
  lappend rows [format "hold_buffer_area  %.2f%% of the cell area in %d hold buffers (%.1f um2); limit %.0f%%" \
    $hold_pct [dict get $counts hold] [dict get $areas hold] $hold_limit_pct]
}
if { $slvt_pct > $slvt_limit_pct } {
  lappend rows [format "slvt_share  %.2f%% of %d cells are SLVT; limit %.0f%%" \
    $slvt_pct $cell_count $slvt_limit_pct]
}
set verdict [expr { [llength $rows] == 0 ? "PASS" : "FAIL" }]

# spare cells and their tie cells, which no share above counts
set spare_result {}
set spare_text ""
if { $compact } {
  set spare_cells [expr { [dict get $counts spares] - [dict get $counts spare_ties] }]
  set spare_area [expr { [dict get $areas spares] - [dict get $areas spare_ties] }]
  set spare_result [list spare_cells $spare_cells spare_cell_area_um2 [format %.1f $spare_area] \
    spare_tie_cells [dict get $counts spare_ties] spare_tie_area_um2 [format %.1f [dict get $areas spare_ties]]]
  set spare_text [format " spares %d cells (%.1f um2) and %d ties (%.1f um2) apart from %d function cells (%.1f um2)" \
    $spare_cells $spare_area [dict get $counts spare_ties] [dict get $areas spare_ties] $cell_count $cell_area]
}
if { $spare_map ne "" } {
  lappend spare_result used_spare_cells [dict get $counts used_spares] \
    used_spare_area_um2 [format %.1f [dict get $areas used_spares]]
  append spare_text [format ", of which %d used spares (%.1f um2)" \
    [dict get $counts used_spares] [dict get $areas used_spares]]
}

write_result $verdict [dict create \
  def [json::write string $def_file] \
  routed [expr { $routed ? "true" : "false" }] \
  fault [json::write string $fault] \
  cells $cell_count \
  cell_area_um2 [format %.1f $cell_area] \
  {*}$spare_result \
  hold_buffers [dict get $counts hold] \
  hold_buffers_logged [expr { $inserted eq "" ? "null" : $inserted }] \
  hold_buffer_area_um2 [format %.1f [dict get $areas hold]] \
  hold_buffer_area_pct $hold_pct \
  hold_buffer_limit_pct $hold_limit_pct \
  hold_buffers_by_path [json::write object {*}[concat {*}[lmap { kind figures } $path_kinds {
    list $kind [json::write object buffers [lindex $figures 0] area_um2 [format %.1f [lindex $figures 1]] \
      area_pct [percent [lindex $figures 1] $cell_area]]
  }]]] \
  hold_buffers_on_accumulator_inputs $accumulator_buffers \
  hold_buffer_masters [json::write object {*}[concat {*}[lmap { name count } $hold_masters { list $name $count }]]] \
  delay_cells [dict get $counts delay] \
  rvt_cells [dict get $counts R] \
  lvt_cells [dict get $counts L] \
  slvt_cells [dict get $counts SL] \
  slvt_pct $slvt_pct \
  slvt_area_pct [percent [dict get $areas SL] $cell_area] \
  slvt_limit_pct $slvt_limit_pct \
  lvt_pct $lvt_pct \
  lvt_area_pct [percent [dict get $areas L] $cell_area] \
  taps [dict get $counts taps] \
  fill_decap_and_diodes [dict get $counts fill] \
  macros [dict get $counts macros] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [percent [expr { $placed_area + $macro_area }] $core_area] \
  cell_density_pct [percent $placed_area [expr { $core_area - $blocked_area }]] \
  bands [json::write object {*}$band_rows] \
  misses [json::write array {*}[lmap row $rows { json::write string $row }]]]

write_pending $rows
foreach row $rows {
  puts $row
}

set band_text [join [lmap { band totals } $band_totals {
  format "%s %s%%" $band [dict get $totals utilization]
}] ", "]
puts "hold buffers by path: [join [lmap { kind figures } $path_kinds {
  format "%s %d (%s%%)" $kind [lindex $figures 0] [percent [lindex $figures 1] $cell_area]
}] {, }]; on the accumulator banks' inputs $accumulator_buffers"
puts [format "CHECK %s %s hold %s/%.0f%% (%d buffers) slvt %s/%.0f%% (%d cells) lvt %s%% (%d cells) utilization %s%% (%s)%s%s%s" \
  $check $verdict $hold_pct $hold_limit_pct [dict get $counts hold] $slvt_pct $slvt_limit_pct \
  [dict get $counts SL] $lvt_pct [dict get $counts L] \
  [percent [expr { $placed_area + $macro_area }] $core_area] $band_text $spare_text \
  [expr { $routed ? "" : " unrouted" }] [expr { $fault eq "" ? "" : " fault $fault" }]]
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
