# Cardigan-SEQ clock arrivals that the port budgets count from, read as sign-off reads the constraints
#   VIEWS_CORNER=SS VIEWS_NETLIST=... VIEWS_SPEF=... VIEWS_SDC=... VIEWS_ARRIVALS=...
#   openroad -exit -no_init scripts/views_arrivals.tcl

if { ![info exists ::env(PLATFORM_DIR)] } {
  error "PLATFORM_DIR names no kit platform; the Makefile sets it"
}
set platform $::env(PLATFORM_DIR)
set macros {fakeram7_64x28 fakeregfile_64x64}
set corner $::env(VIEWS_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# libraries of this corner alone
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

read_verilog $::env(VIEWS_NETLIST)
link_design cardigan_seq

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# reference registers of the port budgets
# The constraints count each port delay from the clock at one register near
# the mean arrival, late for -max and early for -min. The constraints written
# back as applied name that register.
set applied [file rootname $::env(VIEWS_ARRIVALS)].applied.sdc
write_sdc $applied
set handle [open $applied]
set text [read $handle]
close $handle
set references {}
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} continue
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    error "a port delay of $clock counts from no register: $line"
  }
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "port delays of $clock count from two registers, [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}
if {![dict size $references]} {
  error "no port delay counts from a register"
}

# clock arrival at the reference register and mean over the registers
set arrivals [open $::env(VIEWS_ARRIVALS) w]
dict for {clock name} $references {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "reference register $name of $clock not found"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]

  set times {}
  foreach sink [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $sink] ref_name] in $macros} continue
    set bounds [list [get_property $sink arrival_min_rise] [get_property $sink arrival_max_rise]]
    if {[lsearch -not -regexp $bounds {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} continue
    lappend times [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set line [format "clock %s registers %d mean %.2f reference %s early %.2f late %.2f" \
    $clock [llength $times] $mean $name $early $late]
  puts $arrivals $line
  puts "arrival $corner $line"
}
close $arrivals
