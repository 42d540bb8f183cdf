Layout run r16: the layout's sign-off failures of r11 mended
============================================================

Runs r12 to r16 mend what the first whole sign-off run found in the layout
of r11. Each change was checked with a partial sign-off run on its own output
folder, and r16 with a whole run.

The driver of the banks' clock branch had the name of its net. It now has a
name of its own, and the checks that read the netlist run.

Every port now gets a buffer before the tree is built. The placer's own port
buffering leaves out the clock ports and the test controls that the
constraints hold constant, and the scan chains reach their ports only after
the first placement, so the flow buffers all ports in one place. The clock
ports get a strong SLVT buffer, which adds about 10 ps to the insertion delay
of ``core_clk``. Run r12 showed that the repair takes out port buffers that
gain no time (``scan_in[15]`` lost its own), so the flow tells it to keep
them.

In shift mode ``scan_clk`` runs through both root muxes. The register port's
tree reaches its flip-flops about 110 ps before the core tree, so its
flip-flops launch into the synchronizers of the core tree too early for hold.
Runs r12 and r13 delayed the register port's tree by five buffers to the core
tree's mean arrival. That mended the synchronizers, but the chain's input
``scan_in[15]`` then missed hold by 36 ps, because the delay of the buffers
did not follow the core tree from the estimates to the extracted wires. Since
run r14 the repair after the tree sees the shift mode at both corners beside
the functional mode, and the register port's tree is left as built.

Runs r13 to r15 showed one register in the equivalence checks whose next state
differed, ``g_lane[0].u_residue.gain_term_5[1]`` and then
``gain_carry_4[26]``. Placement had merged the tie net behind ``scan_out[0]``
into the port's net, which kept the port's name. The scan stitch moved the
port to its chain and left that net, named ``scan_out[0]`` and driving the
register's tied input, so the netlist had a wire that looked like the port.
The stitch now renames such a net. The placed and routed netlists were proven
equal to the RTL by the equivalence checker throughout, with registers
unpaired, so this was a naming fault and not a change of function.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off checks
   * - r12
     - ports buffered, register tree delayed
     - (not run)
   * - r13
     - port buffers kept through repair
     - slack fails: ``scan_in[15]`` hold in shift, -36 ps at SS; rtl and
       equiv fail on one register; electrical and parasitics pass
   * - r15
     - repair in both modes, no delayed tree, ports buffered before the tree
     - slack passes 42 of 42; rtl and equiv fail on one register
   * - r16
     - tie net renamed in the scan stitch
     - rtl and equiv pass

The whole sign-off run on r16 took 14 minutes. It failed on four checks, of
which the power grid is the layout's (run r17):

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 53 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[28], reg_wdata[29], reg_wdata[30], reg_wdata[31]
   FAIL  crossings    2 of 3 items passed, 234 s
           fail unlisted/func: 74 crossings with no [[crossing]] entry: u_reg_port.ack_level (core_clk) to u_reg_port.u_ack_sync.stage1 (reg_clk), ...
   FAIL  ir           0 of 2 items passed, 810 s
           fail drop/VDD: 4.3323 % (at most 2), 30.3 mV at g_lane[0].u_residue.u_bank_b.u_macro (83.725, 9.6)
           fail drop/VSS: 3.1127 % (at most 2), 21.8 mV at g_lane[4].u_residue.u_bank_a.u_macro (63.097, 65.376)
   ERROR record       0 of 1 items passed, 0 s

The four unread bits of ``reg_wdata`` are unread in the synthesized netlist
already. The crossings of the register port are the designed handshake and
need their entries in the sign-off configuration, as does the path from the
last register of chain 15 (``reg_clk``) to its ``scan_out`` port, which the
functional constraints time against ``core_clk``. The record needs a run with
``--record``.
