# ECO 2 judged before routing: the output and read data paths at SS and FF on the
# derivative's routed database, as it is and with the spare mapping applied, every net's
# wires estimated from the placement so that both sides compare alike
#   laypnr -exit -threads 4 tools/eco2_timing.tcl   (tools/eco2.mk sets the variables)

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz \
                  OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib \
                  SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
    read_liberty -corner slow $lib_dir/asap7sc7p5t_[format $name SS]
    read_liberty -corner fast $lib_dir/asap7sc7p5t_[format $name FF]
  }
}
foreach macro {fakeram7_64x28 fakeregfile_64x64} {
  read_liberty -corner slow $lib_dir/$macro.lib
  read_liberty -corner fast $lib_dir/$macro.lib
}

read_db $::env(ECO2_BASE_ODB)
if { $::env(ECO2_APPLY) } {
  set ::env(ECO2_DESTROY_WIRES) 0
  source $::env(ECO2_SCRIPT_DIR)/eco2_spares.tcl
}
read_sdc $::env(ECO2_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# every output pin and the two read data bits, each with its worst path at both corners
set channel [open $::env(ECO2_TIMING_OUT) w]
puts $channel "end\tcorner\tslack_ps\tarrival_ps\tstart"
set ends {}
foreach port [get_ports out_data*] {
  lappend ends [get_full_name $port] port
}
foreach bit {0 1} {
  lappend ends "u_regs.cmd_rdata\\\[$bit\\\]\$_DFFE_PP_/D" pin
}
foreach {name kind} $ends {
  foreach corner {slow fast} delay {max min} {
    if { $kind eq "port" } {
      set path [find_timing_paths -to [get_ports $name] -path_delay $delay -corner $corner]
    } else {
      set path [find_timing_paths -to [get_pins $name] -path_delay $delay -corner $corner]
    }
    if { [llength $path] != 1 } {
      error "eco2_timing: no path to $name at $corner"
    }
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    puts $channel [format "%s\t%s\t%.1f\t%.1f\t%s" $name $corner [get_property $path slack] $arrival \
      [get_full_name [get_property $path startpoint]]]
  }
}
close $channel

set eco_nets [get_nets -quiet eco2_*]
if { [llength $eco_nets] > 0 } {
  report_checks -path_delay max -corner slow -through $eco_nets -group_path_count 3 -fields {fanout cap slew} -digits 1
}
report_checks -path_delay max -corner slow -to [get_pins {u_regs.cmd_rdata\[0\]$_DFFE_PP_/D u_regs.cmd_rdata\[1\]$_DFFE_PP_/D}] \
  -group_path_count 2 -fields {fanout cap slew} -digits 1
puts "eco2_timing: [llength $ends] ends written to $::env(ECO2_TIMING_OUT)"
