# Scheduled core_clk offsets and the SS slack of the paths they serve (fault run: CHECK_FAULT=wrong_sign)

set check offset_table
source [file join [file dirname [info script]] check_common.tcl]

set default_table flow/offsets.csv
set offset_limit 120.0
set clock_name core_clk

# a pin, a port or an instance, by its exact name
proc find_point { name } {
  set found [get_pins -quiet $name]
  if { [llength $found] == 0 } {
    set found [get_ports -quiet $name]
  }
  if { [llength $found] == 0 } {
    set found [get_cells -quiet $name]
  }
  if { [llength $found] != 1 } {
    error "path point $name matches [llength $found] objects"
  }
  return $found
}

proc path_slack { from to } {
  if { $from eq "" } {
    set paths [find_timing_paths -to $to -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  }
  if { [llength $paths] == 0 } {
    error "no timed path to [get_full_name $to]"
  }
  return [get_property [lindex $paths 0] slack]
}

if { [catch {
  if { ![info exists ::env(CHECK_DEF)] } {
    error "CHECK_DEF names no layout"
  }
  set def_file $::env(CHECK_DEF)
  set sdc_file [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc" }]
  set table_file [expr { [info exists ::env(CHECK_OFFSETS)] ? $::env(CHECK_OFFSETS) : $default_table }]
  set doc_file [expr { [info exists ::env(CHECK_DOC)] ? $::env(CHECK_DOC) : "doc/offset_table.rst" }]
  set parasitics [expr { [info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "" }]
  set tree_built [expr { [info exists ::env(CHECK_TREE)] ? $::env(CHECK_TREE) : 1 }]
  require_files [list $def_file $sdc_file]

  # The committed table starts as its header alone. Any other missing table is an error,
  # so that a mistyped path cannot pass as an empty schedule.
  if { ![file exists $table_file] } {
    if { $table_file ne $default_table } {
      error "$table_file is missing"
    }
    set channel [open $table_file w]
    puts $channel $offset_header
    close $channel
    puts "offset_table: wrote $table_file with its header alone"
  }

  # scheduled offsets
  set rows [read_offsets $table_file]

  # layout at SS with its parasitics
  read_lef_libraries
  read_ss_libraries
  read_def $def_file
  set block [ord::get_db_block]
  set renamed_nets [rename_instance_nets $block]

  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  set parasitics_note [load_parasitics $block $def_file $parasitics]
  sta::find_timing 1

  # A fault run schedules the capture clock of the worst path 100 ps early, which robs
  # the path that it claims to serve.
  if { $fault ne "" } {
    if { $fault ne "wrong_sign" } {
      error "unknown fault $fault"
    }
    set capture ""
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -sort_by_slack] {
      set endpoint [get_property $path endpoint]
      set capture [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock == 1"]
      if { [get_name [get_property $path endpoint_clock]] eq $clock_name && [llength $capture] == 1 } {
        break
      }
      set capture ""
    }
    if { $capture eq "" } {
      error "no $clock_name path for the fault run"
    }
    lappend rows [dict create sink [get_full_name $capture] offset -100 \
      path [get_full_name $endpoint] reason "fault run"]
  }

  # reference arrival: the mean of the sinks without an offset
  set scheduled [lmap row $rows { dict get $row sink }]
  if { $tree_built } {
    set late_total 0.0
    set early_total 0.0
    set count 0
    foreach pin [lindex [clock_sinks $block $clock_name] 0] {
      if { [get_full_name $pin] ni $scheduled } {
        set edge [active_edge $pin]
        set late_total [expr { $late_total + [get_property $pin arrival_max_$edge] }]
        set early_total [expr { $early_total + [get_property $pin arrival_min_$edge] }]
        incr count
      }
    }
    if { $count == 0 } {
      error "no $clock_name sink without an offset"
    }
    set reference_late [expr { $late_total / $count }]
    set reference_early [expr { $early_total / $count }]
  }

  # each scheduled sink with and without its offset
  set results {}
  foreach row $rows {
    set sink [dict get $row sink]
    set offset [dict get $row offset]
    set sink_pin [get_pins -quiet $sink]
    if { [llength $sink_pin] != 1 || ![get_property $sink_pin is_clock]
         || $clock_name ni [clock_names $sink_pin] } {
      error "scheduled sink $sink is no $clock_name clock pin"
    }
    set points [split [string map {" -> " \x01} [dict get $row path]] \x01]
    if { [llength $points] > 2 } {
      error "path [dict get $row path] is neither END nor START -> END"
    }
    set to [find_point [string trim [lindex $points end]]]
    set from [expr { [llength $points] == 2 ? [find_point [string trim [lindex $points 0]]] : "" }]

    # The planned offset is timed from the reference arrival, whatever the tree built.
    # A latency set on a clock pin replaces the propagated one there, but loses the
    # credit for the common part of the tree, so the slack is corrected by the change
    # that setting the sink's own arrival makes.
    if { $tree_built } {
      set edge [active_edge $sink_pin]
      set own_late [get_property $sink_pin arrival_max_$edge]
      set own_early [get_property $sink_pin arrival_min_$edge]
      set built [expr { $own_late - $reference_late }]
      set as_built [path_slack $from $to]
      set_clock_latency -max $own_late $sink_pin
      set_clock_latency -min $own_early $sink_pin
      set correction [expr { $as_built - [path_slack $from $to] }]
      set late_base $reference_late
      set early_base $reference_early
    } else {
      set built ""
      set as_built ""
      set correction 0.0
      set late_base 0.0
      set early_base 0.0
    }
    set_clock_latency -max [expr { $late_base + $offset }] $sink_pin
    set_clock_latency -min [expr { $early_base + $offset }] $sink_pin
    set with [expr { [path_slack $from $to] + $correction }]
    set_clock_latency -max $late_base $sink_pin
    set_clock_latency -min $early_base $sink_pin
    set without [expr { [path_slack $from $to] + $correction }]
    unset_clock_latency $sink_pin
    lappend results [dict merge $row [dict create built $built as_built $as_built with $with without $without]]
  }
} message] } {
  fail_to_run $message
}

# misses
set misses {}
foreach result $results {
  dict with result {
    if { abs($offset) > $offset_limit || ($built ne "" && abs($built) > $offset_limit) } {
      lappend misses [format "clock_offset  %s ps built at %s, planned %.0f ps; limit %.0f ps either way" \
        [expr { $built eq "" ? "none" : [format %.0f $built] }] $sink $offset $offset_limit]
    }
    if { $with < $without } {
      lappend misses [format "offset_sign  %.0f ps with the offset of %s against %.0f ps without, on %s; the offset robs its path" \
        $with $sink $without $path]
    }
    if { $with < 0 } {
      lappend misses [format "offset_path  %.0f ps of setup slack on %s with the offset of %s; the path still misses at SS" \
        $with $path $sink]
    }
  }
}
set verdict [expr { [llength $misses] == 0 ? "PASS" : "FAIL" }]

set clocks_note [expr { $tree_built ? "propagated through the built tree" : "ideal, before the tree" }]
set entries [lmap result $results {
  dict with result {
    json::write object sink [json::write string $sink] offset_ps $offset \
      built_ps [expr { $built eq "" ? "null" : [format %.1f $built] }] \
      path [json::write string $path] reason [json::write string $reason] \
      slack_with_ps [format %.1f $with] slack_without_ps [format %.1f $without] \
      slack_as_built_ps [expr { $as_built eq "" ? "null" : [format %.1f $as_built] }]
  }
}]
write_result $verdict [dict create \
  def [json::write string $def_file] \
  table [json::write string $table_file] \
  corner [json::write string SS] \
  parasitics [json::write string $parasitics_note] \
  renamed_nets [json::write array {*}[lmap name $renamed_nets { json::write string $name }]] \
  clocks [json::write string $clocks_note] \
  fault [json::write string $fault] \
  scheduled_sinks [llength $results] \
  offset_limit_ps $offset_limit \
  offsets [json::write array {*}$entries] \
  misses [json::write array {*}[lmap miss $misses { json::write string $miss }]]]

write_pending $misses
foreach miss $misses {
  puts $miss
}

# the generated document, from real runs only
if { $fault eq "" } {
  set channel [open $doc_file w]
  puts $channel ".. Generated by scripts/offset_table.tcl from $table_file and the layout; edit the table, not this file."
  puts $channel ""
  puts $channel "Clock offsets"
  puts $channel "============="
  puts $channel ""
  if { [llength $results] == 0 } {
    puts $channel "No $clock_name sink has a scheduled offset, so every sink is balanced to the"
    puts $channel "mean arrival of the tree."
  } else {
    puts $channel "Each scheduled sink of $clock_name below is clocked apart from the mean arrival"
    puts $channel "of the other sinks to give setup time to one path. The path's setup slack at SS"
    puts $channel "is given with the planned offset, with the sink at the mean arrival, and as the"
    puts $channel "tree was built."
    puts $channel ""
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel ""
    set titles {Sink {Planned (ps)} {Built (ps)} Path {Slack with (ps)} {Slack without (ps)} {Slack as built (ps)} Reason}
    foreach title $titles {
      puts $channel [expr { $title eq "Sink" ? "   * - $title" : "     - $title" }]
    }
    foreach result $results {
      dict with result {
        puts $channel "   * - ``$sink``"
        puts $channel "     - [format %.0f $offset]"
        puts $channel "     - [expr { $built eq "" ? "no tree" : [format %.0f $built] }]"
        puts $channel "     - ``$path``"
        puts $channel "     - [format %.0f $with]"
        puts $channel "     - [format %.0f $without]"
        puts $channel "     - [expr { $as_built eq "" ? "no tree" : [format %.0f $as_built] }]"
        puts $channel "     - $reason"
      }
    }
  }
  puts $channel ""
  # the layout run that wrote the DEF, where the flow left its name
  set run_note ""
  set run_file [file join [file dirname $def_file] run.txt]
  if { [file readable $run_file] } {
    set run_channel [open $run_file]
    set run_note " (layout run [string trim [read $run_channel]])"
    close $run_channel
  }
  puts $channel "Measured on ``$def_file``$run_note at SS with the late derate, parasitics $parasitics_note,"
  puts $channel "clocks $clocks_note."
  close $channel
}

puts [format "CHECK %s %s scheduled %d misses %d clocks %s%s" $check $verdict [llength $results] \
  [llength $misses] [expr { $tree_built ? "propagated" : "ideal" }] \
  [expr { $fault eq "" ? "" : " fault $fault" }]]
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
