# Cardigan-SEQ worst late and early paths to one port, stage by stage
#   VIEWS_PATH_READING=view: the view session's reading, laypnr on the routed database with VIEWS_JOINT_INPUTS
#   VIEWS_PATH_READING=flat: flat timing's reading, OpenROAD on the routed netlist

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set port_name $::env(VIEWS_PATH_PORT)
set macros {fakeram7_64x28 fakeregfile_64x64}

foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz \
                  OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib \
                  SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $corner]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

if {$::env(VIEWS_PATH_READING) == "view"} {
  read_db $::env(VIEWS_ODB)
  set_joint_inputs $::env(VIEWS_JOINT_INPUTS)
} elseif {$::env(VIEWS_PATH_READING) == "flat"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design cardigan_seq
} else {
  error "VIEWS_PATH_READING is $::env(VIEWS_PATH_READING), neither view nor flat"
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

set port [get_ports $port_name]
if {[llength $port] != 1 || [get_property $port direction] != "output"} {
  error "$port_name is no output port"
}

foreach side {max min} {
  report_checks -to $port -path_delay $side -fields {slew cap input_pins fanout} -digits 2
}

# latest and earliest arrival, as the views check reads them
set pin [sta::get_port_pin $port]
set late [lmap edge {rise fall} { get_property $pin arrival_max_$edge }]
set early [lmap edge {rise fall} { get_property $pin arrival_min_$edge }]
foreach value [concat $late $early] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "$port_name has no arrival: late $late early $early"
  }
}
puts [format "path %s %s latest %.2f earliest %.2f" $port_name $corner \
  [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
