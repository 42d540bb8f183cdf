# Static IR drop of a placed layout run at TT, fed at the M9 straps, banks at their power budgets
#   RUN_DIR=... LAYOUT_SDC=... OUT=... laypnr -exit -threads 8 tools/layout_ir.tcl

set run $::env(RUN_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {RVT LVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                  SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# The written SDC names the SS library in set_driving_cell, so the source file is read.
read_db $run/3_place.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement
report_power

# bank budgets
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x28 { set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3 }
    fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 }
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(OUT)/$net.csv
}
