Speed grade 1200: trial and synthesis against the period
========================================================

Speed grade 1200 runs ``core_clk`` at 833.333 ps from the frozen RTL, in the
released outline and floorplan. Before changing anything we timed the released
layout (run ``signoff``, synthesized against 941.176 ps) at the grade's period
with sign-off's timing checks alone (``signoff run
signoff/cardigan_seq_1200.toml --only timing -D layout=build/layout/final``,
run ``trial_released_833``). Setup at SS in the functional mode missed by
88.5 ps at 647 of 22,481 endpoints, with a TNS of -21.47 ns. Hold, the test
modes and the electrical checks passed. The check of the exceptions failed in
that run only because the constraints were edited while it ran (their line
numbers moved under it); it passed on every later run of the grade.

The table counts the endpoints by the class of their worst path (written by
``scripts/slack_classes.py`` from sign-off's timing facts). The misses fall
in the classes that the specification names as risks: the history chain and
the carry into its corrections (340 endpoints between them), the history
inversion, the carry loop, the coefficient unit, the residue loop and lanes,
the adaptation read-modify-write and the register port.

.. list-table:: Layout run signoff (released) timed at 833.333 ps: 647 of 22481 endpoints fail, WNS -88.5 ps, TNS -21.47 ns
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - TNS (ns)
     - WNS (ps)
     - Worst path
   * - carry to corrections
     - 234
     - 109
     - -4.21
     - -88.5
     - ``u_history.carry[4]$_SDFFE_PP0P_/QN`` to ``u_history.g_slot[2].g_correction.lower[15]$_DFF_P_/D``
   * - coefficient unit
     - 829
     - 33
     - -1.38
     - -85.8
     - ``u_coef_unit.last[1]$_SDFFE_PP0P_/QN`` to ``u_coef_unit.part_low[17]$_DFFE_PP_/D``
   * - history inversion
     - 500
     - 62
     - -1.87
     - -85.2
     - ``u_history.valid_line[16]$_SDFF_PP0_/QN`` to ``u_history.sum_lower[23]$_DFF_P_/D``
   * - carry loop
     - 50
     - 31
     - -1.94
     - -82.6
     - ``u_history.carry[1]$_SDFFE_PP0P_/QN`` to ``u_history.carry_lower[18]$_DFF_P_/D``
   * - history chain
     - 2588
     - 231
     - -7.78
     - -81.6
     - ``u_history.g_slot[3].g_step.weight[3]$_DFF_P_/QN`` to ``u_history.g_slot[3].g_step.lower[17]$_DFF_P_/D``
   * - residue loop
     - 354
     - 35
     - -1.32
     - -56.5
     - ``g_lane[2].u_residue.loop_sum[17]$_SDFFE_PP0P_/QN`` to ``g_lane[2].u_residue.residue[2]$_SDFFE_PP0P_/D``
   * - residue lane
     - 2790
     - 39
     - -0.60
     - -53.9
     - ``g_lane[5].u_residue.gain_carry_4[0]$_DFF_P_/QN`` to ``g_lane[5].u_residue.gain_term_5[28]$_DFF_P_/D``
   * - register port
     - 165
     - 51
     - -1.42
     - -45.3
     - ``u_reg_port.cmd_addr[7]$_DFFE_PP_/QN`` to ``u_regs.acc_gain[1]$_SDFFE_PP0P_/D``
   * - adaptation read-modify-write
     - 1029
     - 50
     - -0.86
     - -44.5
     - ``g_lane[4].u_adapt.write_valid$_SDFF_PP0_/QN`` to ``g_lane[4].u_adapt.write_data[63]$_DFF_P_/D``
   * - bank read
     - 509
     - 6
     - -0.09
     - -34.5
     - ``g_lane[7].u_adapt.u_bank.u_macro/rdata_out[25]`` to ``g_lane[7].u_adapt.write_data[47]$_DFF_P_/D``
   * - reset distribution
     - 904
     - 0
     - 0.00
     - +6.2
     - ``u_core_reset_sync.rst_n$_DFF_PN0_/QN`` to ``u_reg_port.cmd_wdata[15]$_DFFE_PP_/D``
   * - input stage
     - 386
     - 0
     - 0.00
     - +99.3
     - ``u_input_stage.block_count[2]$_SDFFE_PP0P_/QN`` to ``u_input_stage.swap_block[31]$_SDFFE_PP0P_/D``
   * - clock gate enable
     - 10
     - 0
     - 0.00
     - +106.2
     - ``u_core_reset_sync.rst_n$_DFF_PN0_/QN`` to ``g_lane[3].u_adapt.u_gate.u_icg/ENA``
   * - bank input
     - 1200
     - 0
     - 0.00
     - +132.7
     - ``u_reg_port.cmd_wdata[5]$_DFFE_PP_/QN`` to ``g_lane[3].u_adapt.u_bank.u_macro/raddr_in[5]``
   * - scan
     - 10639
     - 0
     - 0.00
     - +165.3
     - ``scan_in[12]`` to ``g_lane[2].u_adapt.write_data[13]$_DFF_P_/SI``
   * - port
     - 138
     - 0
     - 0.00
     - +177.8
     - ``in_data[40]`` to ``u_input_stage.port_data[40]$_DFF_P_/D``
   * - adaptation lane
     - 83
     - 0
     - 0.00
     - +314.3
     - ``u_regs.ctrl_adapt_run[1]$_SDFFE_PP0P_/QN`` to ``g_lane[1].u_adapt.add_valid$_SDFF_PP0_/D``
   * - crossing
     - 73
     - 0
     - 0.00
     - +396.7
     - ``u_reg_port.hold_wdata[15]$_DFFE_PP_/QN`` to ``u_reg_port.cmd_wdata[15]$_DFFE_PP_/D``

Synthesis against the period
----------------------------

The first lever is synthesis against the grade's period. Synthesis now reads
the core period from the grade's constraints, and it met 833 ps by its own
layout estimate with 9 ps to spare (47,950 cells, area 10,026.9 um2), against
46,194 cells and 9,910.0 um2 at 941 ps. Its latest path is still the carry of
the history inversion into a correction product. The netlist was placed in the
released floorplan with the released flow (layout run ``g1200_r1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Released layout at 833 ps
     - g1200_r1, placed
     - g1200_r1, routed
   * - Setup WNS at SS (func)
     - -88.5 ps
     - +34.1 ps (ideal clocks, wire estimates)
     - +27.5 ps
   * - Failing endpoints, TNS
     - 647, -21.47 ns
     - 0, 0
     - 0, 0
   * - Hold WNS at FF (func)
     - met
     - not timed
     - +11.5 ps
   * - Cells resized to LVT by repair after the tree
     - 3,101 (run ``signoff``)
     - \-
     - 6,800

The placed trial had no failing endpoint (``core_clk`` minimum period
799.3 ps at SS), so it needs no table by class. The repair after the clock
tree swapped 6,800 cells to LVT, which the limits leave open, against 3,101 in
the released run. The routed run met setup at SS with +27.5 ps, and its classes
stand below (sign-off run of ``g1200_r1``).

.. list-table:: Layout run g1200_r1, synthesized against 833.333 ps: 0 of 22481 endpoints fail, WNS +27.5 ps, TNS 0.00 ns
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - TNS (ns)
     - WNS (ps)
     - Worst path
   * - history chain
     - 2768
     - 0
     - 0.00
     - +27.5
     - ``u_history.g_slot[2].value_line[5][10]$_DFF_P_/QN`` to ``u_history.g_slot[3].g_step.upper[22]$_DFF_P_/D``
   * - history inversion
     - 473
     - 0
     - 0.00
     - +37.6
     - ``u_history.factor_line[14][5]$_DFF_P_/QN`` to ``u_history.factor_lower[17]$_DFF_P_/D``
   * - carry to corrections
     - 82
     - 0
     - 0.00
     - +39.0
     - ``u_history.carry[5]$_SDFFE_PP0P_/QN`` to ``u_history.g_slot[6].g_correction.upper[16]$_DFF_P_/D``
   * - coefficient unit
     - 852
     - 0
     - 0.00
     - +40.5
     - ``u_coef_unit.operand[6]$_DFFE_PP_/QN`` to ``u_coef_unit.part_high[14]$_DFFE_PP_/D``
   * - residue lane
     - 2937
     - 0
     - 0.00
     - +41.3
     - ``g_lane[2].u_residue.pole_digits_5[15]$_DFF_P_/QN`` to ``g_lane[2].u_residue.loop_sum[14]$_SDFFE_PP0P_/D``
   * - carry loop
     - 50
     - 0
     - 0.00
     - +45.4
     - ``u_history.carry[5]$_SDFFE_PP0P_/QN`` to ``u_history.carry_upper[16]$_DFF_P_/D``
   * - residue loop
     - 221
     - 0
     - 0.00
     - +58.8
     - ``g_lane[1].u_residue.residue[8]$_SDFFE_PP0P_/QN`` to ``g_lane[1].u_residue.loop_sum[12]$_SDFFE_PP0P_/D``
   * - register port
     - 165
     - 0
     - 0.00
     - +65.1
     - ``u_input_stage.active_set$_SDFFE_PP0P_/QN`` to ``u_regs.cmd_rdata[0]$_DFFE_PP_/D``
   * - input stage
     - 433
     - 0
     - 0.00
     - +70.1
     - ``u_input_stage.block_count[4]$_SDFFE_PP0P_/QN`` to ``u_input_stage.block_count[31]$_SDFFE_PP0P_/D``
   * - adaptation read-modify-write
     - 879
     - 0
     - 0.00
     - +76.3
     - ``g_lane[6].u_adapt.done_valid$_SDFF_PP0_/QN`` to ``g_lane[6].u_adapt.write_data[63]$_DFF_P_/D``
   * - bank read
     - 670
     - 0
     - 0.00
     - +81.7
     - ``g_lane[7].u_adapt.u_bank.u_macro/rdata_out[25]`` to ``g_lane[7].u_adapt.write_data[41]$_DFF_P_/D``
   * - reset distribution
     - 802
     - 0
     - 0.00
     - +131.9
     - ``u_core_reset_sync.rst_n$_DFF_PN0_/QN`` to ``u_reg_port.cmd_addr[5]$_DFFE_PP_/D``
   * - scan
     - 10639
     - 0
     - 0.00
     - +159.5
     - ``scan_in[9]`` to ``g_lane[0].u_adapt.write_data[9]$_DFF_P_/SI``
   * - bank input
     - 1200
     - 0
     - 0.00
     - +170.4
     - ``u_reg_port.cmd_wdata[7]$_DFFE_PP_/QN`` to ``g_lane[1].u_residue.u_bank_a.u_macro/wd_in[7]``
   * - port
     - 138
     - 0
     - 0.00
     - +177.3
     - ``in_data[19]`` to ``u_input_stage.port_data[19]$_DFF_P_/D``
   * - clock gate enable
     - 10
     - 0
     - 0.00
     - +211.1
     - ``u_core_reset_sync.rst_n$_DFF_PN0_/QN`` to ``g_lane[4].u_adapt.u_gate.u_icg/ENA``
   * - adaptation lane
     - 89
     - 0
     - 0.00
     - +352.1
     - ``u_regs.ctrl_adapt_run[6]$_SDFFE_PP0P_/QN`` to ``g_lane[6].u_adapt.add_valid$_SDFF_PP0_/D``
   * - crossing
     - 73
     - 0
     - 0.00
     - +400.8
     - ``u_reg_port.hold_wdata[8]$_DFFE_PP_/QN`` to ``u_reg_port.cmd_wdata[8]$_DFFE_PP_/D``

So the first two levers of the plan, synthesis against the period and LVT,
closed setup. SLVT in logic, placement by class and new scheduled offsets were
not needed, and none is used. The read-add-write of the adaptation lanes, which
the plan feared most, kept +62.9 ps in the final run. With no failing setup
path left, no hold repair shares an endpoint with one, so the rule of keeping
such repair on the short branch had nothing to act on.

What failed in run g1200_r1, and what followed, is in the record of the
grade's closure.
