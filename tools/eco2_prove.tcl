# ECO 2's patched copy against the compact derivative's, module by module: yosys -c tools/eco2_prove.tcl

package require json

foreach name {ECO2_PROVE_DESIGN ECO2_PROVE_DERIVATIVE ECO2_PROVE_PATCHED ECO2_PROVE_OUT ECO2_PROVE_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set; tools/synth.mk sets it"
  }
}
set derivative_dir $::env(ECO2_PROVE_DERIVATIVE)
set patched_dir $::env(ECO2_PROVE_PATCHED)
set out_dir $::env(ECO2_PROVE_OUT)
set limit $::env(ECO2_PROVE_LIMIT)
if {![string is digit -strict $limit] || $limit < 1} {
  error "ECO2_PROVE_LIMIT is $limit, not a whole number of seconds"
}
set deadline [expr {[clock milliseconds] + 1000 * $limit}]
set units {seq_regs cardigan_seq}
set models {models/asap7_icg.sv models/fakeram7_64x28.sv models/fakeregfile_64x64.sv}
file mkdir $out_dir

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc say {message} {
  yosys log "eco2-prove: $message"
}

# file list in the order of the design description
set design [read_text $::env(ECO2_PROVE_DESIGN)]
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
  error "$::env(ECO2_PROVE_DESIGN) has no list of files"
}
set names [lmap source [regexp -all -inline {[^\s",]+} $file_list] {file tail $source}]
foreach source [concat [lmap name $names {file join $derivative_dir $name}] \
                  [lmap name $names {file join $patched_dir $name}] $models] {
  if {![file isfile $source]} {
    error "$source is missing"
  }
}

# Each unit is proved with every module below it as a box, so every other source must
# be the same text in both copies. seq_regs, which the patch also changes, is a box of
# the top too; its own proof covers it.
set changed {}
foreach name $names {
  if {[read_text [file join $derivative_dir $name]] ne [read_text [file join $patched_dir $name]]} {
    lappend changed $name
  }
}
if {[lsort $changed] ne [lsort [lmap unit $units {string cat $unit .sv}]]} {
  error "the sources that differ are {$changed}, not [join [lmap unit $units {string cat $unit .sv}] { and }]"
}
say "only [join $changed { and }] differ between $derivative_dir and $patched_dir"

set modules {}
foreach name $names {
  lappend modules {*}[regexp -all -line -inline {^\s*module\s+(\w+)} [read_text [file join $patched_dir $name]]]
}
set modules [lmap {line module} $modules {set module}]

# Rules of each unit, beside the equality of every other port. The outputs that the rules
# judge stay out of that comparison, and a cover shows that each rule's guard can be met.
# After an ID read the copies hold different cmd_rdata[1:0], so the patched copy reads
# those two state bits from an input of its own, and the proof also shows that they
# steer nothing else.
dict set spec seq_regs expose {w:launch}
dict set spec seq_regs needs {cmd_rdata cmd_rdata__d cmd_rdata__q launch cmd_addr cmd_we}
dict set spec seq_regs inputs {patched_id_state 2}
dict set spec seq_regs patched_inputs {cmd_rdata__q {{cmd_rdata__q[31:2], patched_id_state}}}
dict set spec seq_regs own {cmd_rdata cmd_rdata__d}
dict set spec seq_regs rules {rdata_pins 1 rdata_upper 1 id_value 1 id_only_on_read 1}
dict set spec seq_regs show {cmd_addr cmd_we derivative_launch cmd_rdata__q patched_id_state derivative_cmd_rdata__d patched_cmd_rdata__d}
dict set spec seq_regs cover {id_read 1}
dict set spec seq_regs body {
  wire id_read = derivative_launch & ~cmd_we & (cmd_addr == 10'h000);

  assign rdata_pins = derivative_cmd_rdata == cmd_rdata__q
                      && patched_cmd_rdata == {cmd_rdata__q[31:2], patched_id_state};
  assign rdata_upper = derivative_cmd_rdata__d[31:2] == patched_cmd_rdata__d[31:2];
  assign id_value = !id_read
                    || derivative_cmd_rdata__d == 32'h53455101 && patched_cmd_rdata__d == 32'h53455102;
  assign id_only_on_read = patched_id_state != cmd_rdata__q[1:0] || id_read
                           || derivative_cmd_rdata__d[1:0] == patched_cmd_rdata__d[1:0];
}

dict set spec cardigan_seq expose {}
dict set spec cardigan_seq needs {out_data u_history__out_data}
dict set spec cardigan_seq inputs {}
dict set spec cardigan_seq patched_inputs {}
dict set spec cardigan_seq own {out_data}
dict set spec cardigan_seq rules {out_upper 1 clamp_on_minimum 8 clamp_only_on_minimum 8}
dict set spec cardigan_seq show {u_history__out_data derivative_out_data patched_out_data}
dict set spec cardigan_seq cover {at_minimum 8'hff}
dict set spec cardigan_seq body {
  localparam logic [111:0] LOW_BITS = {8{14'h0001}};
  wire [7:0] at_minimum;
  wire [7:0] derivative_low;
  wire [7:0] patched_low;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign at_minimum[slot] = u_history__out_data[14*slot +: 14] == 14'h2000;
    assign derivative_low[slot] = derivative_out_data[14*slot];
    assign patched_low[slot] = patched_out_data[14*slot];
  end

  assign out_upper = (derivative_out_data & ~LOW_BITS) == (patched_out_data & ~LOW_BITS);
  assign clamp_on_minimum = ~at_minimum | (~derivative_low & patched_low);
  assign clamp_only_on_minimum = at_minimum | ~(derivative_low ^ patched_low);
}

proc identifier {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc missing {ports others} {
  set names {}
  foreach port $ports {
    if {$port ni $others} {
      lappend names [lindex $port 0]
    }
  }
  return $names
}

proc range {width} {
  expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}
}

proc verilog_value {bits} {
  if {[regexp {^[01]+$} $bits]} {
    set width [string length $bits]
    return "$width'h[format %0*x [expr {($width + 3) / 4}] [expr "0b$bits"]]"
  }
  return "[string length $bits]'b$bits"
}

# One sat run within what is left of the proof's time limit. The result is PASS only on
# the solver's own word, anything else fails. sat reads a timeout of 0 as no limit, so a
# check left with under a second is not run and counts as timed out.
proc solve {unit label options} {
  global out_dir deadline
  set remaining [expr {($deadline - [clock milliseconds]) / 1000}]
  if {$remaining < 1} {
    return [list TIMEOUT {}]
  }
  set report [file join $out_dir $unit.$label.txt]
  yosys tee -q -o $report sat -enable_undef -set-def-inputs -timeout $remaining {*}$options miter_$unit
  set text [read_text $report]
  set values {}
  foreach {-> signal bits} [regexp -all -line -inline {^\s+\\(\S+)\s+\S+\s+\S+\s+([01x]+)$} $text] {
    dict set values $signal $bits
  }
  if {[string match {*Interrupted SAT solver: TIMEOUT!*} $text]} {
    return [list TIMEOUT $values]
  }
  if {[string match {*SAT proof finished - no model found: SUCCESS!*} $text]} {
    return [list PASS $values]
  }
  if {[string match {*SAT proof finished - model found: FAIL!*} $text]} {
    return [list FAIL $values]
  }
  if {[string match {*SAT solving finished - model found:*} $text]} {
    return [list FOUND $values]
  }
  if {[string match {*SAT solving finished - no model found.*} $text]} {
    return [list NONE $values]
  }
  return [list UNDECIDED $values]
}

proc record {unit check verdict wanted} {
  global results limit
  if {$verdict eq $wanted} {
    set result PASS
  } elseif {$verdict eq "TIMEOUT"} {
    set result TIMEOUT
  } else {
    set result FAIL
  }
  lappend results [list $unit $check $result]
  if {$result eq "TIMEOUT"} {
    say "$unit $check TIMEOUT at the limit of $limit s"
  } elseif {$result eq "FAIL" && $verdict ne "FAIL"} {
    say "$unit $check FAIL ($verdict)"
  } else {
    say "$unit $check $result"
  }
}

set results {}
foreach unit $units {
  set boxes [lsearch -all -inline -not -exact $modules $unit]
  set box_options [concat {*}[lmap box $boxes {list --blackboxed-module $box}]]

  # each copy as one combinational step, its boxes and registers cut into ports
  # dffunmap turns enables and synchronous resets into logic first, so that each
  # register's d port is its next state.
  foreach {copy dir} [list derivative $derivative_dir patched $patched_dir] {
    yosys design -reset
    yosys read_slang --top $unit {*}$box_options {*}[lmap name $names {file join $dir $name}] {*}$models
    yosys hierarchy -check -top $unit
    yosys proc
    foreach wire [dict get $spec $unit expose] {
      yosys expose $unit/$wire
    }
    yosys dffunmap
    yosys expose -evert -evert-dff -sep __ $unit/c:*
    yosys opt_clean
    yosys select -assert-none {*}[lmap type {$*dff* $*latch* $ff $sr $mem*} {string cat $unit/t: $type}]
    yosys select -assert-none $unit/c:* $unit/t:\$* %d
    yosys tee -q -o [file join $out_dir $copy.$unit.stat] stat $unit
    yosys rename $unit ${copy}_$unit
    yosys write_json [file join $out_dir $copy.$unit.json]
    yosys design -stash $copy
  }

  # both copies must have the same ports, register and box pins among them
  foreach copy {derivative patched} {
    set ports($copy) {}
    dict for {port info} [dict get [json::json2dict [read_text [file join $out_dir $copy.$unit.json]]] modules ${copy}_$unit ports] {
      lappend ports($copy) [list $port [dict get $info direction] [llength [dict get $info bits]]]
    }
    set ports($copy) [lsort -index 0 $ports($copy)]
  }
  if {$ports(derivative) ne $ports(patched)} {
    error "$unit: the copies' ports differ (derivative alone: {[missing $ports(derivative) $ports(patched)]},\
      patched alone: {[missing $ports(patched) $ports(derivative)]})"
  }

  # miter
  set own [dict get $spec $unit own]
  set patched_inputs [dict get $spec $unit patched_inputs]
  set header {}
  set wires {}
  set connections(derivative) {}
  set connections(patched) {}
  set compared {}
  foreach port $ports(derivative) {
    lassign $port name direction width
    if {$direction eq "input"} {
      lappend header "  input logic [range $width][identifier $name]"
      foreach copy {derivative patched} {
        set source [identifier $name]
        if {$copy eq "patched" && [dict exists $patched_inputs $name]} {
          set source [dict get $patched_inputs $name]
        }
        lappend connections($copy) "    .[identifier $name]($source)"
      }
    } elseif {$direction eq "output"} {
      foreach copy {derivative patched} {
        lappend wires "  logic [range $width][identifier ${copy}_$name];"
        lappend connections($copy) "    .[identifier $name]([identifier ${copy}_$name])"
      }
      if {$name ni $own} {
        lappend compared $name
      }
    } else {
      error "$unit: port $name is $direction"
    }
  }
  foreach port [dict get $spec $unit needs] {
    if {[lsearch -exact -index 0 $ports(derivative) $port] < 0} {
      error "$unit: port $port, which the rules read, is missing"
    }
  }
  foreach {name width} [dict get $spec $unit inputs] {
    lappend header "  input logic [range $width]$name"
  }
  lappend header "  output logic [range [llength $compared]]equal_ports"
  foreach {rule width} [dict get $spec $unit rules] {
    lappend header "  output logic [range $width]$rule"
  }
  set text "`default_nettype none\n\nmodule miter_$unit (\n[join $header ",\n"]\n);\n\n[join $wires \n]\n"
  foreach copy {derivative patched} {
    append text "\n  ${copy}_$unit $copy (\n[join $connections($copy) ",\n"]\n  );\n"
  }
  append text \n
  set index 0
  foreach name $compared {
    append text "  assign equal_ports\[$index\] = [identifier derivative_$name] == [identifier patched_$name];\n"
    incr index
  }
  append text "[dict get $spec $unit body]\nendmodule\n"
  set miter [file join $out_dir miter_$unit.sv]
  write_text $miter $text

  yosys design -reset
  yosys design -copy-from derivative -as derivative_$unit derivative_$unit
  yosys design -copy-from patched -as patched_$unit patched_$unit
  yosys read_verilog -sv $miter
  yosys hierarchy -check -top miter_$unit
  yosys flatten
  yosys opt_clean
  say "$unit: [llength $compared] ports compared, [llength $own] left to the rules"

  # cover of the rules' guard
  lassign [dict get $spec $unit cover] guard value
  lassign [solve $unit cover [list -set $guard $value]] verdict
  record $unit cover_$guard $verdict FOUND

  # ports, then each rule
  set show_options [concat {*}[lmap signal [dict get $spec $unit show] {list -show $signal}]]
  set checks [list equal_ports [llength $compared] {*}[dict get $spec $unit rules]]
  foreach {rule width} $checks {
    set options [list -prove $rule "$width'b[string repeat 1 $width]" -show $rule]
    if {$rule ne "equal_ports"} {
      lappend options {*}$show_options
    }
    lassign [solve $unit $rule $options] verdict values
    record $unit $rule $verdict PASS
    if {$verdict ne "FAIL"} {
      continue
    }
    # counterexample: the ports that differ, or the values around the rule
    if {$rule eq "equal_ports"} {
      set differing {}
      foreach name $compared bit [split [string reverse [dict get $values equal_ports]] ""] {
        if {$bit ne "1"} {
          lappend differing $name
        }
      }
      say "$unit differs at [join $differing {, }]"
    } else {
      dict for {signal bits} $values {
        say "$unit $rule counterexample $signal = [verilog_value $bits]"
      }
    }
    if {$unit eq "cardigan_seq" && $width == 8} {
      set failing [string reverse [dict get $values $rule]]
      set held [string reverse [dict get $values u_history__out_data]]
      for {set slot 0} {$slot < 8} {incr slot} {
        set bits [string reverse [string range $held [expr {14 * $slot}] [expr {14 * $slot + 13}]]]
        if {[string index $failing $slot] ne "1" && [regexp {^[01]+$} $bits]} {
          set register [expr "0b$bits"]
          say "$unit $rule fails at slot $slot, whose register holds [expr {$register - ($register >= 8192 ? 16384 : 0)}]"
        }
      }
    }
  }
}

set lines [lmap entry $results {join $entry " "}]
write_text [file join $out_dir results.txt] "[join $lines \n]\n"
set failed [lsearch -all -inline -index 2 -not -exact $results PASS]
if {$failed ne {}} {
  set timed_out [llength [lsearch -all -index 2 -exact $results TIMEOUT]]
  error "[llength $failed] of [llength $results] checks failed[expr {$timed_out ? ", $timed_out of them on TIMEOUT at the limit of $limit s" : ""}]:\
    [join [lmap entry $failed {join [lrange $entry 0 1] .}] {, }]"
}
say "PROVED, [llength $results] checks of [join $units { and }]"
