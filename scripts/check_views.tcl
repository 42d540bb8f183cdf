# Cardigan-SEQ hand-off views as a top would read them, for scripts/check_views.py
#   CHECK_STEP=netlist: the netlist on the kit's cells, with one corner's parasitics
#   CHECK_STEP=liberty: the abstract and one timing view, around a wrapper at the top

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_64x28 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef

if { $::env(CHECK_STEP) == "netlist" } {
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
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
  read_verilog $::env(CHECK_NETLIST)
  link_design cardigan_seq

  foreach port [get_ports *] {
    puts "PORT [get_name $port] [get_property $port direction]"
  }

  # A net that the file lacks keeps what an earlier file gave it, so each
  # file is read in a session of its own.
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation -report_unannotated
  exit
}

# liberty
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design views_top

foreach pin [get_lib_pins -of_objects [get_lib_cells */cardigan_seq]] {
  puts "LIBPIN [get_name $pin] [get_property $pin direction]"
}

# The top has no tree of its own here, so a propagated clock reaches the
# block's port at zero and the view adds the block's own tree.
foreach { clock period } $::env(CHECK_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $::env(CHECK_LOAD) [all_outputs]
set outputs [get_ports -filter "direction == output" *]
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay $outputs
}

foreach port $outputs {
  foreach clock [all_clocks] {
    foreach delay {max min} {
      set ends [find_timing_paths -from $clock -to $port -path_delay $delay \
        -group_path_count 8 -endpoint_path_count 8]
      set arrivals [lmap end $ends { get_property [lindex [get_property $end points] end] arrival }]
      if { [llength $arrivals] > 0 } {
        set extreme [expr { $delay == "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals] }]
        puts [format "OUT %s %s %s %.2f" [get_name $port] [get_name $clock] $delay $extreme]
      }
    }
  }
}
