# Cardigan-SEQ scan shift mode (ps, fF)

# The flow sets clock_tree_built to 1 once the tree exists, and sources this file again.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# the speed grade sets the bound on the resets' paths into their synchronizers
set grade_script [file join [file dirname [info script]] grade.tcl]
if {![file exists $grade_script] && [info exists ::env(GRADE_SCRIPT)]} {
  set grade_script $::env(GRADE_SCRIPT)
}
source $grade_script

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode puts both tree roots on scan_clk, so core_clk and reg_clk reach no register.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds every bank disabled and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clocks low, and the root muxes block them anyway.
set_case_analysis 0 [get_ports {core_clk reg_clk}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The banks have a typical view only, so they get twice the derate of the cells.
set banks [get_lib_cells {*/fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late -cell_delay 1.10 $banks

# tester ports
set tester_inputs [get_ports {in_* reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
source $signoff_helper
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
set reset_inputs [get_ports {core_rst_n reg_rst_n}]

# Both resets are asynchronous. core_rst_n reaches only the asynchronous clear of its
# reset synchronizer's first stage. reg_rst_n reaches the asynchronous clears of the
# register port synchronizer's first and second stages; the second masks reg_ack and
# reg_rdata. Each synchronizer's last stage has no asynchronous clear: it samples the
# stage before it and asserts and releases the domain's reset on its clock edge, so every
# other register takes the reset on a timed path from it. The input's paths into the
# cleared stages need only a bound, one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_inputs
# No removal or hold check from the asynchronous resets: a cleared stage samples only a
# constant or a stage that the same input clears, and the last stage samples the cleared
# ones, which times both the assertion and the release of the domain's reset.
set_false_path -hold -from $reset_inputs
