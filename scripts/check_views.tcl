# Cardigan-SEQ hand-off views as a top would read them, for scripts/check_views.py
#   CHECK_STEP=flat: the routed netlist with one corner's parasitics and the block's constraints of one mode
#   CHECK_STEP=model: the abstract and one timing view around a wrapper, with the top's constraints of that mode

if { ![info exists ::env(PLATFORM_DIR)] } {
  error "PLATFORM_DIR names no kit platform; the Makefile sets it"
}
set platform $::env(PLATFORM_DIR)
set macros {fakeram7_64x28 fakeregfile_64x64}
set corner $::env(CHECK_CORNER)

# Setup and hold at each input, clock to output at each output, with the slack
# of each against the port delays. An input's figures are the latest and the
# earliest arrival at the pin that its registers take, counted like the port
# delay from the clock edge at the clock pin.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc figure {value} {
  expr {[finite $value] ? [format %.2f $value] : "none"}
}

proc extreme {side values} {
  set found [lmap value $values { expr {[finite $value] ? $value : [continue]} }]
  expr {[llength $found] ? [tcl::mathfunc::$side {*}$found] : ""}
}

proc report_port_figures {} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    if {[sta::pin_sim_logic_value $pin] != "X"} {
      puts "FIGURE $name $direction constant"
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set late [extreme max [lmap edge {rise fall} { get_property $pin arrival_max_$edge }]]
    set early [extreme min [lmap edge {rise fall} { get_property $pin arrival_min_$edge }]]
    if {$direction == "input"} {
      set latest [expr {[finite $setup] && [finite $late] ? $late + $setup : ""}]
      set earliest [expr {[finite $hold] && [finite $early] ? $early - $hold : ""}]
    } else {
      set latest $late
      set earliest $early
    }
    puts "FIGURE $name $direction [figure $setup] [figure $hold] [figure $latest] [figure $earliest]"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$::env(CHECK_STEP) == "flat"} {
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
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
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation -report_unannotated

  # OpenSTA takes a clock gate whose SE is held at 1 for a constant and
  # passes no clock through it, which leaves the registers behind the gates
  # untimed in shift. Their SE pins are set to no value, so that the clock
  # passes as it does in the gate.
  if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] == 1} {
    set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
    puts "clock gates opened [llength $gate_enables]"
    set_logic_dc $gate_enables
  }

  report_port_figures
  exit
}

# model
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design views_top

foreach library [get_libs *] {
  puts "LIBRARY [get_name $library]"
}
foreach pin [get_lib_pins -of_objects [get_lib_cells */cardigan_seq]] {
  puts "LIBPIN [get_name $pin] [get_property $pin direction]"
}

# The top has no tree of its own here, so the clock reaches the block's pin
# at zero and the view adds the block's own tree.
read_sdc $::env(CHECK_SDC)
report_port_figures
