# Cardigan-SEQ synthesis at SS: gatesyn tools/synth.tcl OUT [flat|units] [COEF_WIDTH]
lassign $argv out_dir view coef_width
if {$view eq ""} {
  set view flat
}
file mkdir $out_dir
set_thread_count 8

# libraries, RVT ahead of LVT, macros last because the first file sets the units
foreach name {PLATFORM_DIR SIGNOFF_HOME} {
  if { ![info exists ::env($name)] } {
    error "$name is not set; the Makefile sets it"
  }
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x28.lib $lib_dir/fakeregfile_64x64.lib

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram7_64x28.lef \
  $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the depth of the
# tree cancels at the ports. The extra 5% late derate is margin for placement.
set_layout_estimate -figures {latency 0 derate 0.05}

# cells
# DFFHQx4 has no scan twin, and layout swaps every flop for its scan flop. Flops,
# latches and clock gates stay RVT.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_L DH*_ASAP7_75t_L DL*_ASAP7_75t_L ICG*_ASAP7_75t_L}

# registers as in the RTL, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, from the design description that SYNTH_DESIGN names
set design_file design.json
if {[info exists ::env(SYNTH_DESIGN)] && $::env(SYNTH_DESIGN) ne ""} {
  set design_file $::env(SYNTH_DESIGN)
}
if {![file isfile $design_file]} {
  error "design description $design_file not found"
}
set channel [open $design_file]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
  error "$design_file has no list of files"
}
set sources [regexp -all -inline {[^\s",]+} $file_list]
if {[llength $sources] == 0} {
  error "$design_file lists no files"
}
set missing {}
foreach source $sources {
  if {![file isfile $source]} {
    lappend missing $source
  }
}
if {[llength $missing] > 0} {
  error "$design_file lists sources that are missing: [join $missing {, }]"
}
puts "design description $design_file, [llength $sources] sources"

# A trial width is set in a copy of the package, so the RTL stays untouched.
if {$coef_width ne ""} {
  set package_index [lsearch -glob $sources */seq_pkg.sv]
  if {$package_index < 0} {
    error "$design_file lists no seq_pkg.sv"
  }
  set package_file [lindex $sources $package_index]
  set channel [open $package_file]
  set package [read $channel]
  close $channel
  set count [regsub {(parameter int COEF_WIDTH = )\d+;} $package "\\1$coef_width;" package]
  if {$count != 1} {
    error "COEF_WIDTH not found in $package_file"
  }
  set package_copy $out_dir/seq_pkg.sv
  set channel [open $package_copy w]
  puts -nonewline $channel $package
  close $channel
  lset sources $package_index $package_copy
}
read_rtl -top cardigan_seq {*}$sources

if {$view eq "units"} {
  set_keep_hierarchy -all -across
}

# constraints
read_sdc -read_dir $::env(SIGNOFF_HOME) constraints/func.sdc

# An always-enabled clock gate would otherwise be folded into its clock net.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# build
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# cells and area by unit, from the names of the kept modules
if {$view eq "units"} {
  set cells [dict create]
  set area [dict create]
  foreach cell [get_cells -hierarchical *] {
    set unit top
    regexp {^([^/]+)/} [get_full_name $cell] -> unit
    if {![dict exists $cells $unit]} {
      dict set cells $unit 0
      dict set area $unit 0.0
    }
    dict incr cells $unit
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
  }
  set channel [open $out_dir/units.tsv w]
  puts $channel "unit\tcells\tarea_um2"
  foreach unit [lsort [dict keys $cells]] {
    puts $channel [format "%s\t%d\t%.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
  }
  close $channel
}

# netlist, register record and reference
if {$view eq "flat"} {
  write_netlist $out_dir/cardigan_seq.v
  write_register_record $out_dir/registers.tsv
  write_reference -findings $out_dir/ref.findings $out_dir/ref.v
}
