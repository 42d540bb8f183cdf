# Cardigan-SEQ power of one mode at TT from simulated activity, or the parasitics that it reads
#   POWER_STEP=extract POWER_DEF=... POWER_SPEF=... openroad -exit -no_init scripts/power_modes.tcl
#   POWER_STEP=power POWER_MODE=idle POWER_NETLIST=... POWER_SPEF=... POWER_SDC=... POWER_SAIF=...
#     POWER_SCOPE=power_modes_tb/dut POWER_REPORT=... openroad -exit -no_init scripts/power_modes.tcl

if { ![info exists ::env(PLATFORM_DIR)] } {
  error "PLATFORM_DIR names no kit platform; the Makefile sets it"
}
set platform $::env(PLATFORM_DIR)
set macros {fakeram7_64x28 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# parasitics of the routed wires
# The platform's rules hold one process corner, so these wires serve TT as they are.
if { $::env(POWER_STEP) eq "extract" } {
  read_def $::env(POWER_DEF)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
  exit
}

foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                  SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(POWER_NETLIST)
link_design cardigan_seq

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# activity
set mode $::env(POWER_MODE)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

with_output_to_variable report { report_power -digits 6 }
puts $report

# Total and Macro rows of the report, in W: internal, switching, leakage, total
foreach group {Total Macro} {
  if { ![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total] } {
    error "no $group row in the power report of $mode"
  }
  dict set power $group [list $internal $switching $leakage $total]
}

# the window that the activity covers
set saif [open $::env(POWER_SAIF)]
set head [read $saif 4096]
close $saif
if { ![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $head -> scale unit] || ![regexp {\(DURATION\s+(\d+)\)} $head -> duration] } {
  error "no TIMESCALE or DURATION in $::env(POWER_SAIF)"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
set window_ns [expr { $duration * $scale * $unit_ns }]

# pins with activity from the file, of every pin that needs one
set annotated 0
set unannotated -1
foreach { line origin count } [regexp -all -line -inline {^(\w+)\s+(\d+)$} $annotation] {
  if { $origin eq "unannotated" } {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
if { $unannotated < 0 } {
  error "no unannotated row in the activity annotation of $mode"
}
set pins [expr { $annotated + $unannotated }]
# Pins left out of the file take activity propagated through the logic.
set origin [expr { $unannotated == 0 ? "simulated" : "simulated_and_propagated" }]

# the coefficient bank clock gates and their ties, which only the ECO levels have
set gates [get_cells -quiet {*u_residue.u_bank_?_gate*}]
set gates_power 0.0
if { [llength $gates] > 0 } {
  # The instance report bypasses with_output_to_variable, so it goes through a file.
  set gate_file $::env(POWER_REPORT).gates
  report_power -instances $gates -digits 6 > $gate_file
  set channel [open $gate_file]
  set gate_report [read $channel]
  close $channel
  set rows [regexp -all -line -inline {^[ \t]*(\S+)[ \t]+(\S+)[ \t]+(\S+)[ \t]+([-0-9.eE+]+)[ \t]+(\S+)$} $gate_report]
  set counted 0
  foreach { line internal_gate switching_gate leakage_gate total_gate name } $rows {
    if { [string is double -strict $total_gate] } {
      set gates_power [expr { $gates_power + $total_gate }]
      incr counted
    }
  }
  if { $counted != [llength $gates] } {
    error "the power report of $mode lists $counted of the [llength $gates] bank gate cells"
  }
}

lassign [dict get $power Total] internal switching leakage total
set lines {}
lappend lines [format "POWER %s total %.4f internal %.4f switching %.4f leakage %.4f banks %.4f window_ns %.1f activity %s" \
  $mode [expr { $total * 1e3 }] [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $leakage * 1e3 }] \
  [expr { [lindex [dict get $power Macro] 3] * 1e3 }] $window_ns $origin]
foreach macro $macros {
  lappend lines "BANKS $mode $macro [llength [get_cells -filter ref_name==$macro *]]"
}
lappend lines "ANNOTATED $mode $annotated of $pins"
lappend lines [format "GATES %s %d %.6f" $mode [llength $gates] [expr { $gates_power * 1e3 }]]

set channel [open $::env(POWER_REPORT) w]
puts $channel [join [list $annotation $report {*}$lines] "\n"]
close $channel
puts [join $lines "\n"]
