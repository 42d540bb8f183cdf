# Shared by the own checks; each sets check before it sources this file

package require csv
package require json::write

set out_dir [expr { [info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks" }]
set fault [expr { [info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : "" }]
set stem [expr { $fault eq "" ? $check : "$check.fault" }]
file mkdir $out_dir

if { ![info exists ::env(PLATFORM_DIR)] } {
  error "PLATFORM_DIR names no kit platform; the Makefile sets it"
}
set platform $::env(PLATFORM_DIR)
set offset_header sink,offset_ps,path,reason

# results
proc write_result { verdict figures } {
  set fields [list check [json::write string $::check] verdict [json::write string $verdict]]
  dict for { key value } $figures {
    lappend fields $key $value
  }
  set channel [open $::out_dir/$::stem.json w]
  puts $channel [json::write object {*}$fields]
  close $channel
}

proc write_pending { rows } {
  set channel [open $::out_dir/$::stem.pending w]
  foreach row $rows {
    puts $channel $row
  }
  close $channel
}

proc fail_to_run { message } {
  write_result FAIL [dict create error [json::write string $message]]
  write_pending [list "$::check  not measured; $message"]
  puts "CHECK $::check FAIL cannot run: $message"
  exit 1
}

proc require_files { files } {
  foreach file $files {
    if { ![file readable $file] } {
      error "$file is missing"
    }
  }
}

# scheduled offsets, one dictionary a row
proc read_offsets { file } {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if { [lindex $lines 0] ne $::offset_header } {
    error "$file does not start with the header $::offset_header"
  }
  set rows {}
  set sinks {}
  set line_number 1
  foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [csv::split $line]
    lassign $fields sink offset path reason
    if { [llength $fields] != 4 || $sink eq "" || ![string is double -strict $offset]
         || $path eq "" || $reason eq "" } {
      error "$file line $line_number is not $::offset_header: $line"
    }
    set sink [string map {\\ ""} $sink]
    if { [dict exists $sinks $sink] } {
      error "$file names $sink twice"
    }
    dict set sinks $sink 1
    lappend rows [dict create sink $sink offset $offset path $path reason $reason]
  }
  return $rows
}

# libraries
proc read_lef_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x28.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
}

# at SS, the banks' typical views derated by the constraints
proc read_ss_libraries {} {
  global platform
  foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      set views [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
      if { [llength $views] != 1 } {
        error "[llength $views] SS views of $family $vt"
      }
      read_liberty [lindex $views 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
}

# layout
proc is_routed { block } {
  foreach net [$block getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# A SPEF node of a net named like an instance reads as a pin of that instance, so such
# nets take a name of their own before the parasitics are written or read.
proc rename_instance_nets { block } {
  set renamed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] ne "NULL" } {
      set new_name ${name}_net
      while { [$block findNet $new_name] ne "NULL" } {
        append new_name _
      }
      $net rename $new_name
      lappend renamed [string map {\\ ""} $name]
    }
  }
  return $renamed
}

# placement, extract or a SPEF, by default extracted; returns the note for the results
proc load_parasitics { block def_file parasitics } {
  global platform out_dir stem
  set routed [is_routed $block]
  if { $parasitics eq "" } {
    if { !$routed } {
      error "$def_file has no routed wires; set CHECK_PARASITICS to placement, extract or a SPEF"
    }
    set parasitics extract
  }
  switch -- $parasitics {
    placement {
      source $platform/setRC.tcl
      estimate_parasitics -placement
      return "estimated from placement"
    }
    extract {
      if { !$routed } {
        error "$def_file has no routed wires to extract"
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $out_dir/$stem.spef
      read_spef $out_dir/$stem.spef
      return "extracted from the routed wires"
    }
    default {
      if { ![file readable $parasitics] } {
        error "$parasitics is missing"
      }
      read_spef $parasitics
      return "read from $parasitics"
    }
  }
}

# timing objects
proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_names { pin } {
  return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# active edges by cell and pin
set edge_by_pin {}

# rise or fall, from the clock pin's own check and clock-to-output arcs
proc active_edge { pin } {
  set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  if { ![dict exists $::edge_by_pin $key] } {
    set edges {}
    foreach edge [get_timing_edges -from $pin] {
      foreach arc [$edge timing_arcs] {
        if { [$arc role] in {setup hold {Reg Clk to Q}} } {
          lappend edges [$arc from_edge_name]
        }
      }
    }
    set edges [lsort -unique $edges]
    if { [llength $edges] != 1 } {
      error "clock pin $key has [llength $edges] active edges ($edges)"
    }
    dict set ::edge_by_pin $key [lindex $edges 0]
  }
  return [dict get $::edge_by_pin $key]
}

# sinks, the clock pins that pass the clock on to nothing, and the tree's drivers from the port on
proc clock_sinks { block clock_name } {
  set nets [list [[$block findBTerm $clock_name] getNet]]
  set seen_nets {}
  set sinks {}
  set drivers [list $clock_name]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { [dict exists $seen_nets [$net getName]] } {
      continue
    }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set pin [sta_pin $iterm]
      if { $clock_name ni [clock_names $pin] } {
        continue
      }
      set onward {}
      foreach output [[$iterm getInst] getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"
             && $clock_name in [clock_names [sta_pin $output]] } {
          lappend onward [$output getNet]
          lappend drivers [get_full_name [sta_pin $output]]
        }
      }
      if { [llength $onward] > 0 } {
        lappend nets {*}$onward
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $sinks $drivers]
}

# A crash or a time-out leaves this verdict and row behind.
write_result FAIL [dict create error [json::write string "did not finish"]]
write_pending [list "$check  not measured; the run did not finish"]
