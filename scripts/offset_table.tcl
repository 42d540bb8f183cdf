# Scheduled core_clk offsets: hold and setup of the paths they serve, and the hold buffers they save (fault runs: CHECK_FAULT=wrong_sign or late_gate)

set check offset_table
source [file join [file dirname [info script]] check_common.tcl]

set default_table flow/offsets.csv
set offset_limit 120.0
set build_tolerance 15.0
set clock_name core_clk
set hold_scene ff
set setup_scene ss

# SS and FF, the banks' typical view at both
proc read_corner_libraries {} {
  global platform setup_scene hold_scene
  define_corners $setup_scene $hold_scene
  foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      set views [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
      if { [llength $views] != 1 } {
        error "[llength $views] SS views of $family $vt"
      }
      set fast_view [string map {_SS_ _FF_} [lindex $views 0]]
      require_files [list $fast_view]
      read_liberty -corner $setup_scene [lindex $views 0]
      read_liberty -corner $hold_scene $fast_view
    }
  }
  foreach bank {fakeram7_64x28 fakeregfile_64x64} {
    read_liberty -corner $setup_scene $platform/lib/NLDM/$bank.lib
    read_liberty -corner $hold_scene $platform/lib/NLDM/$bank.lib
  }
}

# pins, ports or instances that a name or pattern matches
proc find_points { pattern } {
  set found [get_pins -quiet $pattern]
  if { [llength $found] == 0 } {
    set found [get_ports -quiet $pattern]
  }
  if { [llength $found] == 0 } {
    set found [get_cells -quiet $pattern]
  }
  if { [llength $found] == 0 } {
    error "path point $pattern matches nothing"
  }
  return $found
}

proc on_cell { points cell } {
  set name [get_full_name $cell]
  foreach point $points {
    if { [get_full_name $point] ne $name && ([sta::get_object_type $point] ne "pin"
         || [get_full_name [get_cells -of_objects $point]] ne $name) } {
      return 0
    }
  }
  return 1
}

# The timer keeps one clock path a scene, delay and tag at each pin. Its tag
# names the scene, so the arrivals come from there rather than from the pin's
# properties, which give the latest and earliest over all scenes.
proc scene_arrivals { pin } {
  set edge [active_edge $pin]
  set arrivals {}
  foreach vertex [sta::Pin_vertices $pin] {
    if { $vertex eq "NULL" } {
      continue
    }
    foreach delay {min max} {
      set iterator [sta::Vertex_path_iterator $vertex $edge $delay]
      while { [$iterator has_next] } {
        set path [$iterator next]
        set tag [sta::Path_tag $path]
        if { ![regexp {^\d+ (\S+) [\^v](min|max) (\S+) } $tag -> scene tag_delay clock] || $tag_delay ne $delay } {
          error "unparsed clock path tag at [get_full_name $pin]: $tag"
        }
        if { $clock ne $::clock_name } {
          continue
        }
        set arrival [sta::time_sta_ui [sta::Path_arrival $path]]
        set key "$scene $delay"
        if { ![dict exists $arrivals $key]
             || ($delay eq "max" ? $arrival > [dict get $arrivals $key] : $arrival < [dict get $arrivals $key]) } {
          dict set arrivals $key $arrival
        }
      }
      $iterator finish
    }
  }
  foreach scene [list $::setup_scene $::hold_scene] {
    foreach delay {min max} {
      if { ![dict exists $arrivals "$scene $delay"] } {
        error "no $::clock_name arrival at [get_full_name $pin] at $scene ($delay)"
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap scene [list $::setup_scene $::hold_scene] { dict get $arrivals "$scene max" }]]
  if { abs($latest - [get_property $pin arrival_max_$edge]) > 0.01 } {
    error "the clock arrivals by scene at [get_full_name $pin] disagree with the timer's latest"
  }
  return $arrivals
}

# worst path of a check at a scene
proc worst_path { delay scene sides } {
  set paths [find_timing_paths {*}$sides -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    error "no timed path $sides at $scene ($delay)"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if { ![string is double -strict $slack] } {
    error "no slack on the path $sides at $scene ($delay)"
  }
  return [dict create slack $slack \
    from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]]
}

# Slack with the sink at the mean arrival of the other sinks, from the slack as built.
# The slack as built is the one with the offset, as the tree built it at that corner.
proc moved { figures sign shift } {
  dict set figures without [expr { [dict get $figures slack] + $sign * $shift }]
  return $figures
}

# layout objects by the timer's names, in either database
proc db_instance { block name } {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  error "no instance $name in the layout of [$block getName]"
}

proc db_loads { block points } {
  set loads {}
  foreach point $points {
    switch -- [sta::get_object_type $point] {
      pin {
        set inst [db_instance $block [get_full_name [get_cells -of_objects $point]]]
        set iterm [$inst findITerm [get_property $point lib_pin_name]]
        if { $iterm eq "NULL" } {
          error "no pin [get_full_name $point] in the layout"
        }
        lappend loads $iterm
      }
      port {
        lappend loads [$block findBTerm [get_full_name $point]]
      }
      instance {
        foreach iterm [[db_instance $block [get_full_name $point]] getITerms] {
          if { [$iterm isInputSignal] } {
            lappend loads $iterm
          }
        }
      }
    }
  }
  return $loads
}

# Registers, latches, clock gates and banks take a clock, and the fan-in stops there.
set clocked_masters {}
proc is_clocked { master } {
  set name [$master getName]
  if { ![dict exists $::clocked_masters $name] } {
    set cells [get_lib_cells -quiet */$name]
    if { [llength $cells] == 0 } {
      error "no library cell $name"
    }
    set clocked [$master isBlock]
    foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
      if { [get_property $port is_clock] } {
        set clocked 1
      }
    }
    dict set ::clocked_masters $name $clocked
  }
  return [dict get $::clocked_masters $name]
}

# cells in the fan-in of some loads, back to clocked cells and ports
proc fanin_cells { loads } {
  set cells {}
  while { [llength $loads] > 0 } {
    set loads [lassign $loads load]
    set net [$load getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if { ![$driver isOutputSignal] || [dict exists $cells [$inst getName]] || [is_clocked [$inst getMaster]] } {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend loads $input
        }
      }
    }
  }
  return [dict values $cells]
}

# Hold repair names each buffer that it adds hold and a serial number.
proc is_hold_buffer { inst } {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc hold_buffers_in { insts } {
  set count 0
  foreach inst $insts {
    incr count [is_hold_buffer $inst]
  }
  return $count
}

# The run's repair logs must account for every buffer that the name rule finds.
proc hold_rule_count { block logs_dir } {
  set named 0
  foreach inst [$block getInsts] {
    if { [is_hold_buffer $inst] } {
      set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if { [llength $cells] == 0 || ![get_property [lindex $cells 0] is_buffer] } {
        error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
      }
      incr named
    }
  }
  set logs [glob -nocomplain $logs_dir/*.log]
  if { [llength $logs] == 0 } {
    error "no layout log in $logs_dir"
  }
  set inserted 0
  foreach log $logs {
    set channel [open $log]
    foreach { line count } [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
      incr inserted $count
    }
    close $channel
  }
  if { $named > $inserted || ($inserted > 0 && $named == 0) } {
    error "$named cells named as hold buffers, where the logs in $logs_dir tell of $inserted"
  }
  return [list $named $inserted]
}

set buffer_masters {}
proc is_buffer_cell { cell } {
  set name [get_property $cell ref_name]
  if { ![dict exists $::buffer_masters $name] } {
    set cells [get_lib_cells -quiet */$name]
    if { [llength $cells] == 0 } {
      error "no library cell $name"
    }
    dict set ::buffer_masters $name [get_property [lindex $cells 0] is_buffer]
  }
  return [dict get $::buffer_masters $name]
}

# Bank clock gates: cells with a GCLK pin whose net reaches one of the bank clock pins
# through buffers, each with the bank pins below it
proc bank_gates { bank_pins } {
  set gates {}
  foreach output [get_pins -quiet */GCLK] {
    set reached {}
    set seen {}
    # spare gates leave GCLK open
    set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $output] NULL]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      if { [dict exists $seen [get_full_name $net]] } {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if { [get_full_name $load] in $bank_pins } {
          lappend reached [get_full_name $load]
        } elseif { [is_buffer_cell $cell] } {
          foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            lappend nets {*}[get_nets -quiet -of_objects $pin]
          }
        }
      }
    }
    if { [llength $reached] > 0 } {
      set cell [get_cells -of_objects $output]
      set pins {}
      foreach pin [get_pins -of_objects $cell] {
        dict set pins [get_property $pin lib_pin_name] $pin
      }
      foreach name {CLK ENA} {
        if { ![dict exists $pins $name] } {
          error "clock gate [get_full_name $cell] has no $name pin"
        }
      }
      lappend gates [dict create gate [get_full_name $cell] banks [lsort $reached] \
        clock_pin [dict get $pins CLK] enable [dict get $pins ENA]]
    }
  }
  return [lsort -command { apply { { a b } { string compare [dict get $a banks] [dict get $b banks] } } } $gates]
}

proc read_text { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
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
  foreach name {CHECK_RUN_DIRS CHECK_REFERENCE_DIRS} {
    if { ![info exists ::env($name)] || [llength $::env($name)] != 2 } {
      error "$name names no results and logs folder of a layout run"
    }
  }
  lassign $::env(CHECK_RUN_DIRS) run_results run_logs
  lassign $::env(CHECK_REFERENCE_DIRS) reference_results reference_logs
  set reference_def $reference_results/6_final.def
  require_files [list $def_file $sdc_file $run_results/1_2_yosys.v $reference_def $reference_results/1_2_yosys.v]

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

  # reference run from the same netlist, every offset planned at zero
  if { [read_text $run_results/1_2_yosys.v] ne [read_text $reference_results/1_2_yosys.v] } {
    error "the reference run in $reference_results was laid out from another netlist"
  }
  set reference_offsets {}
  foreach log [glob -nocomplain $reference_logs/*.log] {
    foreach { line sink planned built } [regexp -all -inline \
        {FLW-0970\] (\S+): planned ([-+]?[\d.]+) ps, built ([-+]?[\d.]+) ps\.} [read_text $log]] {
      dict set reference_offsets $sink [list $planned $built]
    }
  }
  foreach row $rows {
    set sink [dict get $row sink]
    if { ![dict exists $reference_offsets $sink] || [lindex [dict get $reference_offsets $sink] 0] != 0 } {
      error "the logs in $reference_logs show no offset of 0 ps planned for $sink"
    }
  }

  # layout at SS and FF with its parasitics
  read_lef_libraries
  read_corner_libraries
  read_def $def_file
  set block [ord::get_db_block]
  set renamed_nets [rename_instance_nets $block]

  set ::clock_tree_built 1
  read_sdc $sdc_file
  set parasitics_note [load_parasitics $block $def_file $parasitics]
  sta::find_timing 1

  # the reference layout in a database of its own
  set reference_db [odb::dbDatabase_create]
  odb::read_lef $reference_db $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    odb::read_lef $reference_db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  odb::read_lef $reference_db $platform/lef/fakeram7_64x28.lef
  odb::read_lef $reference_db $platform/lef/fakeregfile_64x64.lef
  set reference_chip [odb::read_def [$reference_db getTech] $reference_def]
  if { $reference_chip eq "NULL" } {
    error "$reference_def could not be read"
  }
  set reference_block [$reference_chip getBlock]

  # hold buffers by name, against what each run's repair logged
  lassign [hold_rule_count $block $run_logs] run_named run_logged
  lassign [hold_rule_count $reference_block $reference_logs] reference_named reference_logged

  # sinks, and the clock gates in front of the scheduled banks among them
  set sinks [lindex [clock_sinks $block $clock_name] 0]
  set scheduled [lmap row $rows { dict get $row sink }]
  set bank_pins {}
  foreach pin $sinks {
    if { [get_full_name $pin] in $scheduled
         && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      lappend bank_pins [get_full_name $pin]
    }
  }
  set gates [bank_gates $bank_pins]

  # A fault run of wrong_sign schedules the capture clock of the worst path 100 ps early,
  # which robs the path that it claims to serve. One of late_gate delays the wire into the
  # clock pin of the first bank gate by 250 ps at both corners, which takes its bank along.
  switch -- $fault {
    "" {}
    wrong_sign {
      set capture ""
      foreach path [find_timing_paths -path_delay max -scenes $setup_scene -group_path_count 100 -sort_by_slack] {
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
    late_gate {
      if { [llength $gates] == 0 } {
        error "no bank clock gate for the fault run"
      }
      set victim [dict get [lindex $gates 0] clock_pin]
      set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
      if { [llength $driver] != 1 } {
        error "the clock net of [get_full_name $victim] has [llength $driver] drivers"
      }
      foreach scene [list $setup_scene $hold_scene] {
        set_assigned_delay -net -scene $scene -from $driver -to $victim 250.0
      }
      sta::find_timing 0
    }
    default {
      error "unknown fault $fault"
    }
  }

  # reference arrival by scene: the mean of the sinks without an offset
  set scheduled [lmap row $rows { dict get $row sink }]
  set totals {}
  set count 0
  foreach pin $sinks {
    if { [get_full_name $pin] in $scheduled } {
      continue
    }
    dict for { key arrival } [scene_arrivals $pin] {
      dict set totals $key [expr { ([dict exists $totals $key] ? [dict get $totals $key] : 0.0) + $arrival }]
    }
    incr count
  }
  if { $count == 0 } {
    error "no $clock_name sink without an offset"
  }
  set reference [dict map { key total } $totals { expr { $total / $count } }]

  # each scheduled sink, its paths and the hold buffers in front of them
  set results {}
  set run_cone {}
  set reference_cone {}
  foreach row $rows {
    set sink [dict get $row sink]
    set offset [dict get $row offset]
    set sink_pin [get_pins -quiet $sink]
    if { [llength $sink_pin] != 1 || ![get_property $sink_pin is_clock]
         || $clock_name ni [clock_names $sink_pin] } {
      error "scheduled sink $sink is no $clock_name clock pin"
    }
    set sink_cell [get_cells -of_objects $sink_pin]

    set points [split [string map {" -> " \x01} [dict get $row path]] \x01]
    if { [llength $points] > 2 } {
      error "path [dict get $row path] is neither END nor START -> END"
    }
    set ends [find_points [string trim [lindex $points end]]]
    set sides [list -to $ends]
    set starts {}
    if { [llength $points] == 2 } {
      set starts [find_points [string trim [lindex $points 0]]]
      lappend sides -from $starts
    }

    # The sink captures the paths that end on its own cell and launches those that
    # start there. Moving its clock shifts every path of the row alike.
    if { [on_cell $ends $sink_cell] } {
      set role capture
    } elseif { [llength $starts] > 0 && [on_cell $starts $sink_cell] } {
      set role launch
    } else {
      error "path [dict get $row path] neither starts nor ends at the cell of $sink"
    }

    # The planned offset counts from the reference arrival at each scene, and the
    # built paths are moved by the difference from the sink's own arrival there.
    # Hold captures on the late clock and launches on the early one, and setup the other way round.
    set own [scene_arrivals $sink_pin]
    set built [expr { [dict get $own "$setup_scene max"] - [dict get $reference "$setup_scene max"] }]
    set built_fast [expr { [dict get $own "$hold_scene max"] - [dict get $reference "$hold_scene max"] }]
    # The paths on the sink's other side move the other way: those that it launches
    # when it captures the paths served, and the other way round.
    set hold [worst_path min $hold_scene $sides]
    set setup [worst_path max $setup_scene $sides]
    set other_side [list [expr { $role eq "capture" ? "-from" : "-to" }] $sink_cell]
    set other_hold [worst_path min $hold_scene $other_side]
    set other_setup [worst_path max $setup_scene $other_side]
    set shift [dict map { key arrival } $reference { expr { $arrival - [dict get $own $key] } }]
    set capture_sign [expr { $role eq "capture" ? 1 : -1 }]
    foreach { name sign } [list hold $capture_sign setup $capture_sign other_hold [expr { -$capture_sign }] \
                              other_setup [expr { -$capture_sign }]] {
      set kind [expr { [string match *hold $name] ? "hold" : "setup" }]
      set scene [expr { $kind eq "hold" ? $hold_scene : $setup_scene }]
      # A sink that captures is late for hold and early for setup, and one that launches
      # the other way round.
      set edge [expr { ($sign > 0) == ($kind eq "hold") ? "max" : "min" }]
      set $name [moved [set $name] [expr { $kind eq "hold" ? -$sign : $sign }] [dict get $shift "$scene $edge"]]
    }

    # hold buffers in the fan-in of the row's path ends, in the built and the reference run
    set run_cells [fanin_cells [db_loads $block $ends]]
    set reference_cells [fanin_cells [db_loads $reference_block $ends]]
    foreach inst $run_cells {
      dict set run_cone [$inst getName] $inst
    }
    foreach inst $reference_cells {
      dict set reference_cone [$inst getName] $inst
    }
    set buffers [hold_buffers_in $run_cells]
    set reference_buffers [hold_buffers_in $reference_cells]

    set reference_built null
    if { [dict exists $reference_offsets $sink] } {
      set reference_built [lindex [dict get $reference_offsets $sink] 1]
    }
    lappend results [dict merge $row [dict create role $role ends [llength $ends] \
      built $built built_fast $built_fast reference_built $reference_built \
      hold $hold setup $setup other_hold $other_hold other_setup $other_setup \
      cells [llength $run_cells] reference_cells [llength $reference_cells] \
      buffers $buffers reference_buffers $reference_buffers saved [expr { $reference_buffers - $buffers }]]]
  }
  set cone_buffers [hold_buffers_in [dict values $run_cone]]

  # each bank clock gate: its clock pin against the reference arrival, and the enable
  # that it captures there
  set gate_results {}
  foreach gate $gates {
    set clock_pin [dict get $gate clock_pin]
    set enable [dict get $gate enable]
    if { $clock_name ni [clock_names $clock_pin] } {
      error "clock gate [dict get $gate gate] takes no $clock_name"
    }
    set own [scene_arrivals $clock_pin]
    set shift [dict map { key arrival } $reference { expr { $arrival - [dict get $own $key] } }]
    # The gate captures its enable, so hold moves with its late clock and setup with its early one.
    set hold [moved [worst_path min $hold_scene [list -to $enable]] -1 [dict get $shift "$hold_scene max"]]
    set setup [moved [worst_path max $setup_scene [list -to $enable]] 1 [dict get $shift "$setup_scene min"]]
    set enable_cells [fanin_cells [db_loads $block [list $enable]]]
    lappend gate_results [dict merge $gate [dict create \
      clock [get_full_name $clock_pin] enable_pin [get_full_name $enable] \
      arrival [dict get $own "$setup_scene max"] arrival_fast [dict get $own "$hold_scene max"] \
      built [expr { [dict get $own "$setup_scene max"] - [dict get $reference "$setup_scene max"] }] \
      built_fast [expr { [dict get $own "$hold_scene max"] - [dict get $reference "$hold_scene max"] }] \
      hold $hold setup $setup cells [llength $enable_cells] buffers [hold_buffers_in $enable_cells]]]
  }
  set gated_banks {}
  foreach gate $gate_results {
    foreach bank [dict get $gate banks] {
      dict lappend gated_banks $bank [dict get $gate gate]
    }
  }
  set reference_cone_buffers [hold_buffers_in [dict values $reference_cone]]
} message] } {
  fail_to_run $message
}

# misses
set misses {}
foreach result $results {
  dict with result {
    if { abs($offset) > $offset_limit || abs($built) > $offset_limit } {
      lappend misses [format "clock_offset  %.0f ps built at %s, planned %.0f ps; limit %.0f ps either way" \
        $built $sink $offset $offset_limit]
    }
    if { abs($built - $offset) > $build_tolerance } {
      lappend misses [format "offset_built  %.0f ps built at %s, planned %.0f ps; tolerance %.0f ps" \
        $built $sink $offset $build_tolerance]
    }
    foreach { name kind scene side } [list hold hold $hold_scene $path setup setup $setup_scene $path \
        other_hold hold $hold_scene "the paths on the other side" other_setup setup $setup_scene "the paths on the other side"] {
      set as_built [dict get [set $name] slack]
      if { $as_built < 0 } {
        lappend misses [format "offset_path  %.0f ps of %s slack at %s on %s as built at %s" \
          $as_built $kind [string toupper $scene] $side $sink]
      }
    }
    if { $saved <= 0 && [dict get $hold without] >= 0 && [dict get $setup without] >= 0 } {
      lappend misses [format "offset_idle  %s saves no hold buffer (%d against %d without) and %s meets hold and setup without it" \
        $sink $buffers $reference_buffers $path]
    }
  }
}
# A gate has no planned offset: where it sits in the tree sets its arrival, so its clock
# pin is judged against the offset limit alone, and the enable that it captures as built.
foreach entry $gate_results {
  dict with entry {
    foreach { value corner } [list $built SS $built_fast FF] {
      if { abs($value) > $offset_limit } {
        lappend misses [format "gate_offset  %.0f ps built at %s at %s, the clock gate of %s; limit %.0f ps either way" \
          $value $clock $corner [join $banks ", "] $offset_limit]
      }
    }
    foreach { name scene } [list hold $hold_scene setup $setup_scene] {
      set as_built [dict get [set $name] slack]
      if { $as_built < 0 } {
        lappend misses [format "gate_path  %.0f ps of %s slack at %s on %s as built, from %s" \
          $as_built $name [string toupper $scene] $enable_pin [dict get [set $name] from]]
      }
    }
  }
}
if { [llength $gate_results] > 0 } {
  foreach result $results {
    set sink [dict get $result sink]
    if { $sink in $bank_pins && ![dict exists $gated_banks $sink] } {
      lappend misses [format "gate_missing  no clock gate in front of %s, where %d banks have one" \
        $sink [dict size $gated_banks]]
    }
  }
}
set verdict [expr { [llength $misses] == 0 ? "PASS" : "FAIL" }]

proc figures_json { figures } {
  return [json::write object from [json::write string [dict get $figures from]] \
    to [json::write string [dict get $figures to]] \
    slack_without_ps [format %.1f [dict get $figures without]] \
    slack_as_built_ps [format %.1f [dict get $figures slack]]]
}

set entries [lmap result $results {
  dict with result {
    json::write object sink [json::write string $sink] offset_ps $offset \
      built_ps [format %.1f $built] built_ff_ps [format %.1f $built_fast] \
      reference_built_ps [expr { $reference_built eq "null" ? "null" : [format %.1f $reference_built] }] \
      path [json::write string $path] path_ends $ends role [json::write string $role] \
      reason [json::write string $reason] \
      hold_ff [figures_json $hold] setup_ss [figures_json $setup] \
      other_side_hold_ff [figures_json $other_hold] other_side_setup_ss [figures_json $other_setup] \
      fanin_cells $cells reference_fanin_cells $reference_cells \
      hold_buffers $buffers reference_hold_buffers $reference_buffers hold_buffers_saved $saved
  }
}]
set gate_entries [lmap entry $gate_results {
  dict with entry {
    json::write object gate [json::write string $gate] clock_pin [json::write string $clock] \
      banks [json::write array {*}[lmap bank $banks { json::write string $bank }]] \
      arrival_ss_ps [format %.1f $arrival] arrival_ff_ps [format %.1f $arrival_fast] \
      built_ps [format %.1f $built] built_ff_ps [format %.1f $built_fast] \
      enable [json::write string $enable_pin] \
      enable_hold_ff [figures_json $hold] enable_setup_ss [figures_json $setup] \
      enable_fanin_cells $cells enable_hold_buffers $buffers
  }
}]
write_result $verdict [dict create \
  def [json::write string $def_file] \
  reference_def [json::write string $reference_def] \
  table [json::write string $table_file] \
  corners [json::write string "hold at [string toupper $hold_scene], setup at [string toupper $setup_scene]"] \
  parasitics [json::write string $parasitics_note] \
  renamed_nets [json::write array {*}[lmap name $renamed_nets { json::write string $name }]] \
  fault [json::write string $fault] \
  scheduled_sinks [llength $results] \
  offset_limit_ps $offset_limit \
  hold_buffers_named $run_named hold_buffers_logged $run_logged \
  reference_hold_buffers_named $reference_named reference_hold_buffers_logged $reference_logged \
  hold_buffers_before_scheduled_sinks $cone_buffers \
  reference_hold_buffers_before_scheduled_sinks $reference_cone_buffers \
  offsets [json::write array {*}$entries] \
  mean_arrival_ss_ps [format %.1f [dict get $reference "$setup_scene max"]] \
  mean_arrival_ff_ps [format %.1f [dict get $reference "$hold_scene max"]] \
  bank_gates [llength $gate_results] \
  gates [json::write array {*}$gate_entries] \
  misses [json::write array {*}[lmap miss $misses { json::write string $miss }]]]

write_pending $misses
foreach miss $misses {
  puts $miss
}

# the generated document, from real runs only
proc list_table { channel titles rows } {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach row [linsert $rows 0 $titles] {
    set first 1
    foreach cell $row {
      puts $channel [expr { $first ? "   * - $cell" : "     - $cell" }]
      set first 0
    }
  }
  puts $channel ""
}

proc ps { value } {
  return [format %.0f $value]
}

if { $fault eq "" } {
  set run_name [file tail $run_results]
  set reference_name [file tail $reference_results]
  set channel [open $doc_file w]
  puts $channel ".. Generated by scripts/offset_table.tcl from $table_file and the layout; edit the table, not this file."
  puts $channel ""
  puts $channel "Clock offsets"
  puts $channel "============="
  puts $channel ""
  if { [llength $results] == 0 } {
    puts $channel "No $clock_name sink has a scheduled offset, so every sink is balanced to the"
    puts $channel "mean arrival of the tree."
    puts $channel ""
  } else {
    puts $channel "Each scheduled sink of $clock_name below is clocked apart from the mean arrival"
    puts $channel "of the other sinks to serve one class of paths, whose ends the offset table"
    puts $channel "gives as a pin pattern. A sink clocked d early gives d of hold to the paths"
    puts $channel "that end at it and takes d from their setup, and the paths that start at it"
    puts $channel "move the other way. A tree builds an offset from wire and buffer delay, which"
    puts $channel "scales with the corner, so every figure uses the offset as built at its corner."
    puts $channel "Each slack is given as built, which is with the offset, and with the sink"
    puts $channel "moved to the mean arrival of the sinks without an offset."
    puts $channel ""
    puts $channel "Offsets"
    puts $channel "-------"
    puts $channel ""
    puts $channel "The built offsets are measured against the mean arrival at each corner. The"
    puts $channel "reference run $reference_name plans every offset at 0 ps, and its column gives"
    puts $channel "the offset that its tree built, as the layout flow reported it from the wire"
    puts $channel "estimates of the placement."
    puts $channel ""
    list_table $channel [list Sink {Planned (ps)} {Built at SS (ps)} {Built at FF (ps)} \
        "Run $reference_name, built (ps)" {Paths served} Ends Reason] \
      [lmap result $results {
        dict with result {
          list ``$sink`` [ps $offset] [ps $built] [ps $built_fast] [ps $reference_built] ``$path`` $ends $reason
        }
      }]
    puts $channel "Paths on both sides"
    puts $channel "-------------------"
    puts $channel ""
    puts $channel "The worst hold slack at FF and the worst setup slack at SS, in ps, of the"
    puts $channel "paths served and of the paths on the sink's other side (those that it launches"
    puts $channel "where it captures the paths served). With is the slack as built, at the"
    puts $channel "offset that the tree built at that corner."
    puts $channel ""
    list_table $channel {Sink {Side} {Worst hold path} {Hold with} {Hold without} \
        {Setup with} {Setup without}} \
      [concat {*}[lmap result $results {
        dict with result {
          list [list ``$sink`` served "``[dict get $hold from]`` to ``[dict get $hold to]``" \
              [ps [dict get $hold slack]] [ps [dict get $hold without]] \
              [ps [dict get $setup slack]] [ps [dict get $setup without]]] \
            [list "" other "``[dict get $other_hold from]`` to ``[dict get $other_hold to]``" \
              [ps [dict get $other_hold slack]] [ps [dict get $other_hold without]] \
              [ps [dict get $other_setup slack]] [ps [dict get $other_setup without]]]
        }
      }]]
    puts $channel "Hold buffers"
    puts $channel "------------"
    puts $channel ""
    puts $channel "Hold buffers are counted in the fan-in of the paths served, back to the"
    puts $channel "registers, banks and ports that start them, in the built run $run_name and in"
    puts $channel "the reference run $reference_name. Hold repair names each buffer that it adds"
    puts $channel "``hold`` and a serial number, and that name marks one. It finds $run_named"
    puts $channel "buffers in run $run_name, whose repair logged $run_logged, and $reference_named in run"
    puts $channel "$reference_name, whose repair logged $reference_logged. A buffer in front of several"
    puts $channel "sinks counts once in the last row."
    puts $channel ""
    list_table $channel [list Sink "Run $run_name" "Run $reference_name" Saved] \
      [concat [lmap result $results {
        dict with result {
          list ``$sink`` $buffers $reference_buffers $saved
        }
      }] [list [list "Every scheduled sink" $cone_buffers $reference_cone_buffers \
        [expr { $reference_cone_buffers - $cone_buffers }]]]]
  }
  if { [llength $gate_results] > 0 } {
    puts $channel "Bank clock gates"
    puts $channel "----------------"
    puts $channel ""
    puts $channel "The layout clocks [dict size $gated_banks] scheduled banks through clock gates of their own. The"
    puts $channel "check finds them as the cells whose gated clock (GCLK) reaches the clock pin of"
    puts $channel "a scheduled bank through buffers, so the gates of other macros are not"
    puts $channel "entered. A gate's clock pin (CLK) sits above the bank's leaf buffer, or in its"
    puts $channel "place, and so ahead of the bank; it captures the gate's enable (ENA). The bank"
    puts $channel "rows above give the banks' offsets as built behind the gates. The mean arrival"
    puts $channel "of the sinks without an offset, which every offset counts from, is"
    puts $channel "[ps [dict get $reference "$setup_scene max"]] ps at SS and [ps [dict get $reference "$hold_scene max"]] ps at FF."
    puts $channel ""
    puts $channel "A gate is not in the offset table. Its arrival follows from where it sits in"
    puts $channel "the tree, so it has no plan and no build tolerance. The check holds each gate's"
    puts $channel "clock pin within the offset limit of +-[ps $offset_limit] ps from the mean arrival at both"
    puts $channel "corners, wants its enable to meet setup at SS and hold at FF as built, and"
    puts $channel "wants a gate in front of every scheduled bank once one bank has a gate. The"
    puts $channel "slack with the clock pin moved to the mean arrival is given for comparison and"
    puts $channel "is not judged. The last column counts the hold buffers in the enable's fan-in."
    puts $channel ""
    list_table $channel {{Clock gate} {Banks} {Arrival at SS (ps)} {Built at SS (ps)} \
        {Arrival at FF (ps)} {Built at FF (ps)} {Hold buffers on ENA}} \
      [lmap entry $gate_results {
        dict with entry {
          list ``$clock`` [join [lmap bank $banks { string cat ``$bank`` }] ", "] [ps $arrival] [ps $built] \
            [ps $arrival_fast] [ps $built_fast] $buffers
        }
      }]
    puts $channel "The worst hold slack at FF and the worst setup slack at SS, in ps, of the"
    puts $channel "paths into each gate's enable, with the gate's clock pin as built and moved to"
    puts $channel "the mean arrival. The paths start where the columns say."
    puts $channel ""
    list_table $channel {{Clock gate} {Worst hold path from} {Hold with} {Hold without} \
        {Worst setup path from} {Setup with} {Setup without}} \
      [lmap entry $gate_results {
        dict with entry {
          list ``$clock`` ``[dict get $hold from]`` [ps [dict get $hold slack]] [ps [dict get $hold without]] \
            ``[dict get $setup from]`` [ps [dict get $setup slack]] [ps [dict get $setup without]]
        }
      }]
  }
  set layout_name $run_name
  if { [file readable [file dirname $def_file]/run.txt] } {
    set layout_name [string trim [read_text [file dirname $def_file]/run.txt]]
  }
  if { $layout_name ne $run_name } {
    set layout_name "$layout_name, on the netlist and hold repair of run $run_name"
  }
  puts $channel "Measured on ``$def_file`` (layout run $layout_name) and"
  puts $channel "``$reference_def``, hold at FF and setup at SS with the"
  puts $channel "derates of the constraints, parasitics $parasitics_note and clocks propagated"
  puts $channel "through the built tree."
  close $channel
}

puts [format "CHECK %s %s scheduled %d misses %d hold buffers %d/%d (reference %d/%d)%s%s" $check $verdict \
  [llength $results] [llength $misses] $cone_buffers $run_named $reference_cone_buffers $reference_named \
  [expr { [llength $gate_results] == 0 ? "" : " bank gates [llength $gate_results]" }] \
  [expr { $fault eq "" ? "" : " fault $fault" }]]
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
