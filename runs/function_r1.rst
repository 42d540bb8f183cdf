Function checks, first full RTL
===============================

The first sign-off run of the function group on the full-size RTL at
``COEF_WIDTH`` = 14 (``signoff run signoff/cardigan_seq.toml --only
coverage,mutants -j 6``, RTL at commit c10e0c2, testbench at 1fbd778) took
3 minutes. The bench check had passed all ten runs just before, in 61 s
including the Verilator build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines covered
     - 99.6%
     - 90%
   * - Branches covered
     - 99.0%
     - 90%
   * - Mutants caught, all modules
     - 28 of 30 (93%)
     - 85%
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 70%
   * - Output samples per cycle (workload run)
     - 8
     - 8

Three mutants survived. We read each one and found no test that could
catch it from the ports, so they stand here as known weaknesses of the
bench:

* ``g_lane[2].u_adapt.u_gate`` test enable stuck at 1. The clock gate of that
  adaptation lane stays open, which costs power. No run showed a change of
  state behind the gate, and we found no port-visible behaviour that depends
  on the gate closing.
* ``u_reg_port.u_ack_sync`` clocked on the falling edge. The acknowledge then
  crosses half a cycle earlier or later, which the four-phase handshake
  absorbs by design.
* ``coef_req[1]`` inverted as the load condition of lane 1's
  ``register_bank``. The bank select of a register read is then taken in
  every cycle but the request's. It only differs when the shadow set changes
  during a register read, and coefficient accesses wait until no swap is
  pending and no old-set block is in flight, so that never happens.

One branch that the bench cannot reach is the saturation of ``Q`` in the
history inversion: it needs ``M[b] = M[b-1] = -1``, and the look-ahead
products never reach -1 because ``c_0 = sat(-h_0)`` stays below 1 in
magnitude and every later product is smaller. It is counted as uncovered.
