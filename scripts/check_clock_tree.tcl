# core_clk tree at SS: insertion delay, skew and scheduled offsets (fault run: CHECK_FAULT=slow_leaf)

set check clock_tree
source [file join [file dirname [info script]] check_common.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 120.0
set planned_latest 230.0
set clock_name core_clk

if { [catch {
  if { ![info exists ::env(CHECK_DEF)] } {
    error "CHECK_DEF names no layout"
  }
  set def_file $::env(CHECK_DEF)
  set sdc_file [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc" }]
  set offsets_file [expr { [info exists ::env(CHECK_OFFSETS)] ? $::env(CHECK_OFFSETS) : "flow/offsets.csv" }]
  set parasitics [expr { [info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "" }]
  require_files [list $def_file $sdc_file $offsets_file]

  # scheduled offsets
  set planned {}
  foreach row [read_offsets $offsets_file] {
    dict set planned [dict get $row sink] [dict get $row offset]
  }

  # layout at SS with its parasitics
  read_lef_libraries
  read_ss_libraries
  read_def $def_file
  set block [ord::get_db_block]
  set renamed_nets [rename_instance_nets $block]

  set ::clock_tree_built 1
  read_sdc $sdc_file
  set parasitics_note [load_parasitics $block $def_file $parasitics]
  sta::find_timing 1

  # sinks: clock pins that pass core_clk on to nothing
  lassign [clock_sinks $block $clock_name] sinks tree_drivers
  if { [llength $sinks] == 0 } {
    error "no $clock_name sink found"
  }

  # every net of the tree annotated
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set counts 0
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if { [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] } {
      incr counts
    } elseif { $line ne "" } {
      dict set unannotated $line 1
    }
  }
  if { $counts != 2 } {
    error "report_parasitic_annotation gave no counts"
  }

  # A tree buffer that an ECO bypassed keeps its place and its input, and its output net
  # has neither a load nor a wire, so nothing there is timed and no parasitics are due.
  set unloaded_drivers {}
  foreach driver $tree_drivers {
    set pin [get_pins -quiet $driver]
    if { [llength $pin] == 1 } {
      set net [get_nets -of_objects $pin]
      if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
           && [llength [get_ports -quiet -of_objects $net]] == 0 } {
        lappend unloaded_drivers $driver
      }
    }
  }
  foreach driver $tree_drivers {
    if { $driver ni $unloaded_drivers && [dict exists $unannotated $driver] } {
      error "the clock net of $driver has no parasitics"
    }
  }

  # A fault run slows the leaf buffer of the first flip-flop eightfold.
  if { $fault ne "" } {
    if { $fault ne "slow_leaf" } {
      error "unknown fault $fault"
    }
    set names [lsort [lmap pin $sinks { get_full_name $pin }]]
    set victim_pin [get_pins [lindex [lsearch -all -inline -glob $names */CLK] 0]]
    set driver [get_pins -of_objects [get_nets -of_objects $victim_pin] -filter "direction == output"]
    set_timing_derate -late -cell_delay 8.0 [get_cells -of_objects $driver]
    sta::find_timing 0
  }

  # arrivals
  set late {}
  set macro_sinks 0
  set macro_insertion 0.0
  set flop_insertion 0.0
  foreach pin $sinks {
    set edge [active_edge $pin]
    set arrival [get_property $pin arrival_max_$edge]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set late [get_full_name $pin] $arrival
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      incr macro_sinks
      set macro_insertion [expr { max($macro_insertion, $arrival) }]
    } else {
      set flop_insertion [expr { max($flop_insertion, $arrival) }]
    }
  }

  foreach sink [dict keys $planned] {
    if { ![dict exists $late $sink] } {
      error "scheduled sink $sink is no $clock_name sink"
    }
  }

  # insertion delay over every sink
  set by_arrival [lsort -real -stride 2 -index 1 $late]
  lassign [lrange $by_arrival end-1 end] latest_sink insertion
  set over_limit 0
  dict for { sink arrival } $late {
    if { $arrival > $insertion_limit } {
      incr over_limit
    }
  }

  # skew among the unscheduled sinks
  set unscheduled [dict filter $late script { sink arrival } { expr { ![dict exists $planned $sink] } }]
  if { [dict size $unscheduled] == 0 } {
    error "every sink has a scheduled offset"
  }
  set ordered [lsort -real -stride 2 -index 1 $unscheduled]
  lassign [lrange $ordered 0 1] earliest_sink earliest
  lassign [lrange $ordered end-1 end] latest_unscheduled_sink latest_unscheduled
  set skew [expr { $latest_unscheduled - $earliest }]
  set total 0.0
  dict for { sink arrival } $unscheduled {
    set total [expr { $total + $arrival }]
  }
  set mean [expr { $total / [dict size $unscheduled] }]

  # scheduled offsets against the mean arrival of the others
  set offset_rows {}
  set offset_misses {}
  dict for { sink offset } $planned {
    set realized [expr { [dict get $late $sink] - $mean }]
    lappend offset_rows [json::write object sink [json::write string $sink] \
      planned_ps $offset realized_ps [format %.1f $realized] \
      arrival_ps [format %.1f [dict get $late $sink]]]
    if { abs($offset) > $offset_limit || abs($realized) > $offset_limit } {
      lappend offset_misses [format "clock_offset  %.0f ps at %s, planned %.0f ps; limit %.0f ps either way" \
        $realized $sink $offset $offset_limit]
    }
  }

  # every sink, for a closer look
  set channel [open $out_dir/$stem.sinks.tsv w]
  puts $channel "sink\tlate_arrival_ps\tscheduled_ps"
  foreach { sink arrival } $by_arrival {
    set scheduled [expr { [dict exists $planned $sink] ? [dict get $planned $sink] : "" }]
    puts $channel [format "%s\t%.1f\t%s" $sink $arrival $scheduled]
  }
  close $channel
} message] } {
  fail_to_run $message
}

# verdict
set rows {}
if { $insertion > $insertion_limit } {
  lappend rows [format "insertion_delay  %.0f ps at %s, %d of %d sinks over; limit %.0f ps at SS with the late derate" \
    $insertion $latest_sink $over_limit [llength $sinks] $insertion_limit]
}
if { $skew > $skew_limit } {
  lappend rows [format "clock_skew  %.0f ps from %s to %s; limit %.0f ps among sinks without an offset" \
    $skew $earliest_sink $latest_unscheduled_sink $skew_limit]
}
lappend rows {*}$offset_misses
set verdict [expr { [llength $rows] == 0 ? "PASS" : "FAIL" }]

set latest [lrange $by_arrival end-39 end]
write_result $verdict [dict create \
  def [json::write string $def_file] \
  corner [json::write string SS] \
  parasitics [json::write string $parasitics_note] \
  renamed_nets [json::write array {*}[lmap name $renamed_nets { json::write string $name }]] \
  fault [json::write string $fault] \
  sinks [llength $sinks] \
  tree_nets [llength $tree_drivers] \
  unloaded_tree_drivers [json::write array {*}[lmap driver $unloaded_drivers { json::write string $driver }]] \
  macro_sinks $macro_sinks \
  scheduled_sinks [dict size $planned] \
  insertion_ps [format %.1f $insertion] \
  insertion_sink [json::write string $latest_sink] \
  insertion_flop_ps [format %.1f $flop_insertion] \
  insertion_macro_ps [format %.1f $macro_insertion] \
  insertion_limit_ps $insertion_limit \
  sinks_over_insertion $over_limit \
  skew_ps [format %.1f $skew] \
  skew_limit_ps $skew_limit \
  earliest_unscheduled_ps [format %.1f $earliest] \
  earliest_unscheduled_sink [json::write string $earliest_sink] \
  latest_unscheduled_ps [format %.1f $latest_unscheduled] \
  latest_unscheduled_sink [json::write string $latest_unscheduled_sink] \
  planned_latest_ps $planned_latest \
  mean_unscheduled_ps [format %.1f $mean] \
  offset_limit_ps $offset_limit \
  offsets [json::write array {*}$offset_rows] \
  latest_sinks [json::write object {*}[concat {*}[lmap { sink arrival } $latest {
    list $sink [format %.1f $arrival]
  }]]] \
  misses [json::write array {*}[lmap row $rows { json::write string $row }]]]

write_pending $rows
foreach row $rows {
  puts $row
}

puts [format "CHECK %s %s insertion %.0f/%.0f ps skew %.0f/%.0f ps offsets %d latest unscheduled %.0f ps (plan %.0f)%s" \
  $check $verdict $insertion $insertion_limit $skew $skew_limit [dict size $planned] \
  $latest_unscheduled $planned_latest [expr { $fault eq "" ? "" : " fault $fault" }]]
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
