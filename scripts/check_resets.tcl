# Reset input check: every timing endpoint that a reset input reaches in one cycle, with
# the asynchronous clear and preset arcs followed, must be a stage of that input's own
# reset synchronizer or one of the outputs that the interface specification masks with
# the register port reset (reg_ack, reg_rdata). Any other register, clock gate enable or
# macro pin on that list is loaded under the asynchronously asserted reset, so that the
# spread of its arrivals can split one clock edge between registers.
#   CHECK_NETLIST  the gate-level netlist (the level's final netlist, or a synthesized one)
#   CHECK_OUT      results folder (check_common.tcl); resets.INPUT.txt there lists every
#                  endpoint of that input outside its synchronizer and the masked outputs
set check resets
source [file join [file dirname [info script]] check_common.tcl]

if { ![info exists ::env(CHECK_NETLIST)] } {
  fail_to_run "CHECK_NETLIST names no netlist"
}
set netlist $::env(CHECK_NETLIST)
if { ![file readable $netlist] } {
  fail_to_run "$netlist is missing"
}

# every threshold voltage of the slow corner and the two macros, as synthesis and
# layout may mix them
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if { [llength $found] != 1 } {
      fail_to_run "[llength $found] Liberty files for $group $vt at SS in $lib_dir"
    }
    lappend libs [lindex $found 0]
  }
}
lappend libs $lib_dir/fakeram7_64x28.lib $lib_dir/fakeregfile_64x64.lib
foreach lib $libs {
  if { [catch { read_liberty $lib } message] } {
    fail_to_run "cannot read $lib: $message"
  }
}
if { [catch { read_verilog $netlist } message] } {
  fail_to_run "cannot read $netlist: $message"
}
if { [catch { link_design cardigan_seq } message] } {
  fail_to_run "cannot link cardigan_seq: $message"
}

# Paths go on through a flip-flop's asynchronous clear to its output, as the assertion does.
set sta_preset_clear_arcs_enabled 1

set masked_outputs {reg_ack reg_rdata}
set failures {}
set endpoints_total 0
set figures [dict create]
foreach {input sync} {core_rst_n u_core_reset_sync reg_rst_n u_reg_reset_sync} {
  set port [get_ports -quiet $input]
  if { [llength $port] != 1 } {
    fail_to_run "the netlist has no input $input"
  }
  set paths [find_timing_paths -from $port -unconstrained -group_path_count 1000000 \
    -endpoint_path_count 1]
  set stages 0
  set clears 0
  set outputs 0
  set loaded {}
  foreach path $paths {
    set pin [$path pin]
    set name [get_full_name $pin]
    incr endpoints_total
    if { [regexp "^${sync}\\.(.*)/(\[A-Z\]+)\$" $name -> inst pin_name] } {
      incr stages
      if { $pin_name eq "RESETN" || $pin_name eq "SETN" } {
        incr clears
      }
      continue
    }
    if { $input eq "reg_rst_n" && [regexp {^(reg_ack|reg_rdata\[\d+\])$} $name] } {
      incr outputs
      continue
    }
    lappend loaded $name
  }
  if { $clears == 0 } {
    fail_to_run "$input reaches no asynchronous clear of $sync; the netlist does not have the reset synchronizer that this check expects"
  }
  if { $input eq "reg_rst_n" && $outputs != 33 } {
    lappend failures "$input masks $outputs of the 33 register port outputs (reg_ack, reg_rdata)"
  }
  if { $input eq "core_rst_n" && $outputs != 0 } {
    lappend failures "$input reaches $outputs outputs"
  }
  dict set figures ${input}_stage_pins $stages
  dict set figures ${input}_masked_outputs $outputs
  dict set figures ${input}_loaded [llength $loaded]
  set loaded [lsort $loaded]
  set channel [open $out_dir/$stem.$input.txt w]
  foreach name $loaded {
    puts $channel $name
  }
  close $channel
  set shown [lrange $loaded 0 19]
  foreach name $shown {
    puts "CHECK resets: $input reaches $name within the cycle"
  }
  if { [llength $loaded] > 0 } {
    lappend failures "$input reaches [llength $loaded] endpoints outside $sync and the masked outputs, such as [join [lrange $shown 0 4] {, }]"
  }
  puts [format "CHECK resets: %s reaches %d pins of %s (%d asynchronous clears), %d masked outputs, %d other endpoints" \
    $input $stages $sync $clears $outputs [llength $loaded]]
}

dict set figures endpoints $endpoints_total
set json_figures [dict create]
dict for { key value } $figures {
  dict set json_figures $key $value
}
if { [llength $failures] == 0 } {
  write_result PASS $json_figures
  write_pending {}
  puts "CHECK resets PASS: each reset input reaches only its synchronizer and the masked outputs"
  exit 0
}
write_result FAIL $json_figures
set rows {}
foreach failure $failures {
  lappend rows "resets  $failure"
  puts "CHECK resets FAIL: $failure"
}
write_pending $rows
exit 1
