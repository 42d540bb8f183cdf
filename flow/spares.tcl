# Cardigan-SEQ spare cells of the compact derivative, after the first global placement
#
# Clusters of 13 cells, about a dozen gates of each kind that a metal-only fix may need,
# stand on a grid over the standard-cell area. Each cluster has a tie cell of its own, and
# every input of the cluster, the clock pins of its flip-flop and clock gate included, hangs
# on that tie net; the outputs stay open. The cells are dont_touch, so that no repair
# resizes or removes them, and they join no scan chain, since the stitch ran before them.
# The spare flip-flop's clock pin is tied low rather than hung on the tree: a dont_touch
# sink stops the tree builder, a free one would be clocked in every cycle and load the tree
# with a sink that it must balance, and a tied pin keeps the flop still until a fix moves it
# to the nearest leaf net.
#
# Names: spare_cRC_KIND for a cell of the cluster in grid row R and column C, spare_cRC_tie
# for its tie cell and spare_cRC_tie_net for the tie net.

source [file join [file dirname [info script]] floorplan.tcl]

set spare_kinds {
  inv2  INVx2_ASAP7_75t_R
  inv4  INVx4_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R
  buf4  BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  sdfh  SDFHx1_ASAP7_75t_R
  icg   ICGx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

# grid: SPARE_COLUMNS by SPARE_ROWS points, each at the centre of its cell of the core
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr { $core_w / $columns }]
set pitch_y [expr { $core_h / $rows }]

# A cluster takes two rows of about 3.5 um. Where its grid point falls on a macro or its
# halo, it moves to the nearest free spot, searched in steps of 0.54 um.
# The flow sources hooks inside a procedure, so what the procedures below share is global.
set ::spare_box [list 3.6 [expr { 2 * $row_h }] $core_x0 $core_y0 $core_x1 $core_y1]
set cluster_w 3.6
set cluster_h [expr { 2 * $row_h }]
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::spare_blocked [list [expr { [$box xMin] / $dbu - $halo }] [expr { [$box yMin] / $dbu - $halo }] \
      [expr { [$box xMax] / $dbu + $halo }] [expr { [$box yMax] / $dbu + $halo }]]
  }
}
proc spare_free { x y } {
  lassign $::spare_box cluster_w cluster_h core_x0 core_y0 core_x1 core_y1
  set x0 [expr { $x - $cluster_w / 2 }]
  set y0 [expr { $y - $cluster_h / 2 }]
  set x1 [expr { $x + $cluster_w / 2 }]
  set y1 [expr { $y + $cluster_h / 2 }]
  if { $x0 < $core_x0 + 1.0 || $y0 < $core_y0 + 1.0 || $x1 > $core_x1 - 1.0 || $y1 > $core_y1 - 1.0 } {
    return 0
  }
  foreach box $::spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 0
    }
  }
  return 1
}
proc spare_spot { x y } {
  if { [spare_free $x $y] } {
    return [list $x $y]
  }
  for { set ring 1 } { $ring <= 40 } { incr ring } {
    set best {}
    for { set i -$ring } { $i <= $ring } { incr i } {
      for { set j -$ring } { $j <= $ring } { incr j } {
        if { max(abs($i), abs($j)) != $ring } {
          continue
        }
        set cx [expr { $x + 0.54 * $i }]
        set cy [expr { $y + 0.54 * $j }]
        set distance [expr { hypot($cx - $x, $cy - $y) }]
        if { [spare_free $cx $cy] && ($best eq {} || $distance < [lindex $best 0]) } {
          set best [list $distance $cx $cy]
        }
      }
    }
    if { $best ne {} } {
      return [lrange $best 1 2]
    }
  }
  return {}
}

# Makes cluster TAG at the spot (x, y) and returns its centre as placed.
set ::spare_setup [dict create spare_kinds $spare_kinds spare_tie $spare_tie core_x0 $core_x0 \
  core_y0 $core_y0 site_w $site_w row_h $row_h dbu $dbu]
proc spare_cluster { tag x y } {
  dict with ::spare_setup {}
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $::spare_box cluster_w cluster_h

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${tag}_tie]
  set net [odb::dbNet_create $block ${tag}_tie_net]
  set members [list $tie]
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  foreach { kind master } $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_$kind]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal] } {
        $iterm connect $net
      }
    }
    lappend members $inst
  }

  # two rows, left to right, from the spot's lower left corner on the site grid
  set left [snap_to [expr { $x - $cluster_w / 2 }] $core_x0 $site_w]
  set bottom [snap_down [expr { $y - $cluster_h / 2 }] $core_y0 $row_h]
  set cursor $left
  set line 0
  foreach inst $members {
    set width [expr { [[$inst getMaster] getWidth] / $dbu }]
    if { $cursor + $width > $left + $cluster_w + 0.01 && $line == 0 } {
      set line 1
      set cursor $left
    }
    $inst setLocation [expr { round($cursor * $dbu) }] [expr { round(($bottom + $line * $row_h) * $dbu) }]
    $inst setOrient [expr { (round(($bottom - $core_y0) / $row_h) + $line) % 2 ? "MX" : "R0" }]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set cursor [expr { $cursor + $width }]
    if { $inst != $tie } {
      incr ::spare_cells
      set ::spare_area [expr { $::spare_area + $width * [[$inst getMaster] getHeight] / $dbu }]
    }
  }
  $net setDoNotTouch 1
  incr ::spare_clusters
  utl::info FLW 982 [format "Spare cluster %s at (%.2f, %.2f)." $tag $left $bottom]
  return [list [expr { $left + $cluster_w / 2 }] [expr { $bottom + $cluster_h / 2 }]]
}

set ::spare_clusters 0
set ::spare_cells 0
set ::spare_area 0.0
set grid_centres {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { $core_x0 + ($column + 0.5) * $pitch_x }]
    set y [expr { $core_y0 + ($row + 0.5) * $pitch_y }]
    set spot [spare_spot $x $y]
    if { $spot eq {} } {
      utl::error FLW 981 [format "No room for the spare cluster at (%.1f, %.1f)." $x $y]
    }
    set tag [format "spare_c%d%d" $row $column]
    lappend grid_centres $tag [spare_cluster $tag {*}$spot]
  }
}

if { [info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne "" } {
  source [file join [file dirname [info script]] spare_groups.tcl]
}

# supplies of the new cells
global_connect
utl::info FLW 983 [format "Placed %d spare clusters: %d cells of %.1f um2, and %d tie cells." \
  $::spare_clusters $::spare_cells $::spare_area $::spare_clusters]
