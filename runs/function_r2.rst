Function checks, tests for the three survivors
==============================================

The RTL is unchanged since the first function run (commit c10e0c2), and so is
the mutant draw: the same 50 mutants were drawn, with the same numbers. Only
the tests changed. The function group of sign-off (``signoff run
signoff/cardigan_seq.toml --only design,bench,coverage,mutants -j 4``) passed
on the changed testbench in 3.5 minutes. All ten bench runs passed, in 1.9 s
of simulation together.

The main testbench now checks the latency of the register handshake from the
ports, against the bounds that the interface specification gives in section
Register port protocol. Every acknowledge must come at least the lower bound
after the start edge of its access, and an access that does not wait, with
no reset since the last acknowledge, no later than the upper bound. Both
bounds are 3 edges at the 10 ns ``reg_clk`` and 4 edges at the 3.1 ns that
most runs use. Between 18 and 344 accesses per run met the upper bound check.

A second testbench, for the simulator and outside sign-off, binds a probe
into every instance of the clock-gate module and assigns each gate to its unit
by the instance that holds it. It found the 10 gates (8 adaptation lanes,
the product sequencer and the register bank) and judged them in 33 windows:
idle with and without blocks, with adaptation running on alternate lanes,
accumulator reads and clears, history writes, a repeated half, swaps, the core
reset and scan shift. A gate must stay still in every window in which its unit
is idle, and run in every cycle, or a given number of times, while it works.
The same testbench holds an assertion that the shadow set never changes from
the launch of a coefficient or history access until it is done. Its traffic
puts coefficient accesses right after swaps, among old-set blocks in flight,
at 24 phases of a swap waiting for the sequencer, and across register port and
core resets. Of 233 coefficient accesses, 32 were performed within 38 cycles
of a swap. It runs as ``make check-gates`` in under a second.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
     - Bar
   * - Lines covered
     - 99.6%
     - 99.6%
     - 90%
   * - Branches covered
     - 99.0%
     - 99.0%
     - 90%
   * - Mutants caught, all modules
     - 28 of 30 (93%)
     - 29 of 30 (97%)
     - 85%
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 70%

The three survivors of the first run:

* ``u_reg_port.u_ack_sync`` clocked on the falling edge is now caught. The
  acknowledge then returns half a cycle early in most accesses, so
  ``reg_ack`` comes one edge before the lower bound. Every one of the ten runs
  fails on it with a copy of the RTL so changed.
* ``g_lane[2].u_adapt.u_gate`` with its test enable stuck at 1 still survives
  sign-off, since no port shows it. The clock-gate testbench fails on it in
  every window in which lane 2 is idle, starting with the first idle window
  after reset (100 edges in 100 cycles). It also fails on the register bank's
  gate forced open.
* ``coef_req[1]`` inverted as the load condition of lane 1's
  ``register_bank`` still survives and is equivalent under the shadow-set
  assertion. The ports show no change of the shadow set inside an access,
  because a swap is legitimately taken while a coefficient access waits and
  the access is performed only some cycles later. The assertion fails on a
  copy of the RTL whose coefficient accesses skip the wait for a pending
  swap, and passes with the mutant applied.

Each demonstration runs on a patch of ``tests/faults`` applied to a copy of
the RTL. ``make check-gates-bad`` shows the clock-gate testbench failing on
the two gate faults and on the skipped wait.

Not run: gate-level simulation and the lock check, so the new bench checks
have not met a netlist. The clock-gate testbench runs with one seed at the
3.1 ns register clock. At 10 ns no coefficient access reaches the core side
before the drain after a swap has ended, and its check that some access came
near a swap fails, as it should. The statement that the handshake counts also
hold in silicon rests on the timing argument in the interface specification,
not on a simulation of late synchronizers.
