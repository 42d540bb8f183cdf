# Spare clusters beside the registers where late changes land (base revision B)
#
# Each group of the list in SPARE_GROUPS needs its count of whole clusters within
# SPARE_PLAN_REACH um of its registers' bounding box. The plan keeps well inside the 10 um
# of the rule, because detailed placement spreads a cluster over a few rows. A grid cluster
# already that close counts for the nearest group that still needs one. The others are
# added at the free spot nearest to the registers' centre and named spare_aNN.

set reach_plan $::env(SPARE_PLAN_REACH)

# registers by name and bit
set registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^([^\\\[]+)\\?\[(\d+)\\?\]} [$inst getName] -> base bit] } {
    dict set registers $base $bit $inst
  }
}

proc spare_box_distance { x y box } {
  lassign $box x0 y0 x1 y1
  set dx [expr { max($x0 - $x, 0.0, $x - $x1) }]
  set dy [expr { max($y0 - $y, 0.0, $y - $y1) }]
  return [expr { hypot($dx, $dy) }]
}

# groups: registers' box and centre
set groups {}
set channel [open $::env(SPARE_GROUPS)]
set header ""
while { [gets $channel line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { $header eq "" } {
    set header $line
    continue
  }
  lassign [split $line ,] group base first last needed
  set xs {}
  set ys {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    if { ![dict exists $registers $base $bit] } {
      utl::error FLW 985 "Spare group $group: no register $base\[$bit\]."
    }
    set box [[dict get $registers $base $bit] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set count [llength $xs]
  set centre_x [expr { [tcl::mathop::+ {*}$xs] / $count }]
  set centre_y [expr { [tcl::mathop::+ {*}$ys] / $count }]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lappend groups [dict create name $group needed $needed box $box centre [list $centre_x $centre_y] clusters {}]
}
close $channel
if { $header ne "group,register,first_bit,last_bit,clusters" } {
  utl::error FLW 986 "$::env(SPARE_GROUPS) has no header group,register,first_bit,last_bit,clusters."
}

# grid clusters within reach, nearest pairs first
set pairs {}
foreach { tag centre } $grid_centres {
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    set distance [spare_box_distance {*}$centre [dict get [lindex $groups $index] box]]
    if { $distance <= $reach_plan } {
      lappend pairs [list $distance $tag $index]
    }
  }
}
set assigned [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance tag index
  set group [lindex $groups $index]
  if { [dict exists $assigned $tag] || [llength [dict get $group clusters]] >= [dict get $group needed] } {
    continue
  }
  dict set assigned $tag [dict get $group name]
  dict lappend group clusters $tag
  lset groups $index $group
}

# The added clusters must not land on the grid's or on each other.
lassign $::spare_box cluster_w cluster_h
foreach { tag centre } $grid_centres {
  lassign $centre x y
  lappend ::spare_blocked [list [expr { $x - $cluster_w / 2 }] [expr { $y - $cluster_h / 2 }] \
    [expr { $x + $cluster_w / 2 }] [expr { $y + $cluster_h / 2 }]]
}

set added 0
set added_centres {}
for { set index 0 } { $index < [llength $groups] } { incr index } {
  set group [lindex $groups $index]
  while { [llength [dict get $group clusters]] < [dict get $group needed] } {
    set spot [spare_spot {*}[dict get $group centre]]
    if { $spot eq {} || [spare_box_distance {*}$spot [dict get $group box]] > $reach_plan } {
      utl::error FLW 987 "No room for a spare cluster within $reach_plan um of group [dict get $group name]."
    }
    set tag [format "spare_a%02d" $added]
    incr added
    lassign [spare_cluster $tag {*}$spot] x y
    lappend ::spare_blocked [list [expr { $x - $cluster_w / 2 }] [expr { $y - $cluster_h / 2 }] \
      [expr { $x + $cluster_w / 2 }] [expr { $y + $cluster_h / 2 }]]
    lappend added_centres $tag [list $x $y]
    dict set assigned $tag [dict get $group name]
    dict lappend group clusters $tag
  }
  lset groups $index $group
  utl::info FLW 988 [format "Spare group %s: %s." [dict get $group name] [join [dict get $group clusters] ", "]]
}

# every cluster with its group, for the floorplan check
set channel [open $::env(RESULTS_DIR)/spare_clusters.csv w]
puts $channel "cluster,group,x,y"
foreach { tag centre } [concat $grid_centres $added_centres] {
  set group [expr { [dict exists $assigned $tag] ? [dict get $assigned $tag] : "grid" }]
  puts $channel [format "%s,%s,%.2f,%.2f" $tag $group {*}$centre]
}
close $channel
utl::info FLW 989 "Added $added spare clusters for [llength $groups] groups."
