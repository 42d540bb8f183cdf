# Cardigan-SEQ functional mode (ps, fF)

# The flow sets clock_tree_built to 1 once the tree exists, and sources this file again.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core_clk at the period of the speed grade
# grade.tcl stands beside this file. A copy of this file elsewhere, such as the layout
# flow's in its results folder, finds it through GRADE_SCRIPT, which the build exports.
set grade_script [file join [file dirname [info script]] grade.tcl]
if {![file exists $grade_script] && [info exists ::env(GRADE_SCRIPT)]} {
  set grade_script $::env(GRADE_SCRIPT)
}
source $grade_script
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional clocks at both tree roots, since the root muxes take scan_clk only in test mode.
set_case_analysis 0 [get_ports scan_mode]
# No shift, so bank enables and clock gates follow the logic.
set_case_analysis 0 [get_ports scan_en]
# The test clock is held low outside test, and the root muxes block it anyway.
set_case_analysis 0 [get_ports scan_clk]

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

# sample ports
source $signoff_helper
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 330 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]
set_output_delay {*}$outside -max 470 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# scan ports
# The stitched chains reach these ports in this mode too, so they get the budgets of the
# sample ports. Chains 0 to 14 hold core_clk flip-flops; chain 15 holds the register
# port's flip-flops and is timed on reg_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 330 [get_ports $core_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$outside -max 470 [get_ports $core_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_outputs]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 330 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# register port crossing, bounded by one core period
# Requests enter core_clk through two-flop synchronizers, and the command words are held
# until the core acknowledges, so one core period bounds them.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check on the handshake into core_clk, whose phase to reg_clk is arbitrary.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge returns through two-flop synchronizers and the read data is held with it,
# so one core period bounds them.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check on the handshake into reg_clk, whose phase to core_clk is arbitrary.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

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
