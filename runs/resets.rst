Reset synchronizers that assert on the clock edge (R61)
=====================================================

Both reset synchronizers cleared their output asynchronously, and every
register of the domain took that level as a synchronous term. Where the
register does not reset, or where the other clock domain reads it, a reset
that arrives within the spread of its own arrivals before an edge splits that
edge: in the register port, the holding words and the request level could take
an access on the edge while others did not, and the core side then wrote an
address that the master never named. On the core side, the acknowledge level
and its read data, which survive a core reset, could be loaded from two
different reads. The constraints bounded the reset inputs' paths by one core
period and related no arrival to a clock edge. A simulation without delays
shows nothing, since every register sees the reset on the same edge.

The fix
-------

Each reset input now clears only the first stages of its synchronizer. The
domain's reset is a stage with no asynchronous clear, which follows the
first stage, so it rises on the first edge after the input falls and falls
on an edge as well. Every register, clock gate enable and bank input takes
it on a timed path from that stage.

Two outputs ask for more, and the testbench holds both to the interface
specification. ``out_valid`` and ``out_data`` must read zero from the first
edge in a core reset, one edge before the registers clear, so they are masked
with the core reset after the output registers. ``reg_ack`` and ``reg_rdata``
must read zero from the moment ``reg_rst_n`` falls, so the register port's
synchronizer keeps a second stage that the input clears, which masks them
without a clock, and the port's reset follows that stage one edge later.

Bench runs on the way
---------------------

.. list-table::
   :header-rows: 1

   * - Version
     - ``make bench``, ``bench-periods``
     - What failed
   * - Last stage without clear in both domains, outputs not masked
     - resets and random runs fail
     - ``out_valid`` and ``out_data`` nonzero after the first edge in a core
       reset (the registers clear one edge later)
   * - Core outputs masked with the core reset
     - 9 of 10, 0 of 9
     - ``reg_ack without a request``: a master that drops an abandoned
       request a few ns before ``reg_rst_n`` falls sees the acknowledge
       that the asynchronous mask used to hide
   * - Register port with a second cleared stage for the masks (committed)
     - 10 of 10, 9 of 9
     - nothing

In the committed version the register port's reset is released one edge
later than before, so a request starts on the fourth ``reg_clk`` edge after
``reg_rst_n`` rises, not the third. That edge is needed anyway: the request
level now falls one edge later in a reset, and a new access must still start
at least three edges after it, so that an acknowledge that the core side
raises for an access cut off by the reset has passed the synchronizer first.
The core domain's release is unchanged. ``make xcheck`` passes on every
version.

The check
---------

``make check-resets`` follows each reset input through the netlist with the
clear and preset arcs enabled, and lists every endpoint that it reaches
within the cycle. Only its own synchronizer's pins and, for ``reg_rst_n``,
the 33 masked outputs may be on the list. On the synthesized netlist of
commit 1e1689e (the RTL before the fix):

.. code-block:: text

   CHECK resets: core_rst_n reaches 3 pins of u_core_reset_sync (2 asynchronous clears), 0 masked outputs, 2393 other endpoints
   CHECK resets: reg_rst_n reaches 3 pins of u_reg_reset_sync (2 asynchronous clears), 33 masked outputs, 73 other endpoints

The lists hold ``u_reg_port.hold_addr``, ``hold_we``, ``hold_wdata``,
``req_level`` and ``rdata_q`` for ``reg_rst_n``, and ``u_reg_port.ack_level``,
``ack_rdata`` and every other core register with a reset term for
``core_rst_n``. On the synthesized netlist of the fix:

.. code-block:: text

   CHECK resets: core_rst_n reaches 2 pins of u_core_reset_sync (1 asynchronous clears), 0 masked outputs, 0 other endpoints
   CHECK resets: reg_rst_n reaches 4 pins of u_reg_reset_sync (2 asynchronous clears), 33 masked outputs, 0 other endpoints
   CHECK resets PASS: each reset input reaches only its synchronizer and the masked outputs

``make check-resets-bad`` gives the domain reset stages of a copy of the
synthesized netlist an asynchronous clear from the inputs again, and the
check fails on 2,506 and 73 endpoints.

Layouts
-------

Every level but ECO 2 was laid out again from its RTL with the layout
inputs of commit 6b33044, in the same layout runs and with the same settings
as before. ECO 1 ran its stage again on each grade's new routed database.
The flow needed four changes on the way, none of which moves a layout that
was already built:

* The scan capture check stopped on the synchronizers' last stage, which
  has no asynchronous clear now; it knows that stage again (540bc53).
* The bank gate bench found ``ce_in`` unknown at the third core edge after
  power-up, since the registers now clear one edge later; it judges from
  the fourth (8cc463c).
* Three fault patches applied with an offset, which left a backup file that
  ECO 1's patched copy refuses; they take the new line numbers (8cc463c).
* The compact derivative's new tree reached its gated banks at -31 ps from
  the first branch below the root, against the planned -50 ps, so its offset
  check failed. The offset stage now tries the root net where every branch
  is more than 15 ps short, and keeps it where it is early enough (c0ccf5d).
  The derivative was laid out once more with it, and its banks came from the
  root net at -55 ps. On the other levels the best branch lies within the
  tolerance (-53, -47 and -41 ps in the layout logs of the released grade,
  grade 1200 and revision B), so the new trial does not run there.

The first whole sign-offs of the released grade and grade 1200 ran out of
memory with five sign-offs side by side and were stopped; each level's
sign-off was repeated with ``--record`` once its views were committed, at
most three side by side.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Sign-off
     - Setup at SS, hold at FF
     - Own checks
   * - ``cardigan_seq``, ``signoff``
     - SIGNOFF PASS, 30 checks
     - +30.2 ps, +12.4 ps
     - 11 of 11
   * - ``cardigan_seq_1200``, ``g1200``
     - SIGNOFF PASS, 30 checks
     - +29.8 ps, +11.3 ps
     - 11 of 11
   * - ``cardigan_seq_eco1``, ``signoff_eco1``
     - SIGNOFF PASS, 31 checks
     - +30.2 ps, +12.4 ps
     - 12 of 13 (offsets)
   * - ``cardigan_seq_1200_eco1``, ``g1200_eco1``
     - SIGNOFF FAIL, hold alone
     - +21.9 ps, -2.6 ps
     - 11 of 13 (offsets, and the sign-off step)
   * - ``cardigan_seq_compact``, ``compact``
     - SIGNOFF PASS, 30 checks
     - +36.4 ps, +12.5 ps
     - 12 of 13 (power bound rule)
   * - ``cardigan_seq_compact_b``, ``compact_b``
     - SIGNOFF PASS, 30 checks
     - +32.7 ps, +11.0 ps
     - 13 of 14 (views, ``tool:``)

The core reset now masks the outputs behind their registers, and that path is
the latest at the outputs: the released grade's views give up to 539 ps from
the clock at SS, against 428 ps before. Setup at SS passes at every level.

The derivative's power check fails on bookkeeping alone. Its bound rule gives
a stream bound of 148.37 mW on the new layout where 148.35 mW is committed,
and the committed bound is kept so that no bound is relaxed. Revision B's
bound came out lower (148.28 mW) and was written again.

The ECO 1 stage fared worst on the new grade trees. Each gate adds about
20 ps ahead of its bank's leaf buffer, and the stage brings the banks back by
bypassing a buffer of the bank branch where that helps. On the released
grade no bypass helps without delaying the registers by 20.8 ps, so none is
made, and four bank clocks are built -30 to -35 ps against the planned
-50 ps. On grade 1200 the stage bypasses ``clkbuf_2_0_0``, which clocks the
registers 9 ps earlier as well; all 16 banks are built -20 to -28 ps, and
three write data pins of lane 7's bank B miss hold by 2.6 ps at FF, so that
level fails sign-off. The stage repairs no hold, and neither a hold repair on
the routed database nor a new branch for the gates was tried in this run.
Revision B's views check reads ``reg_req``'s hold in the test modes 11.1 ps
pessimistic, the view writer's effect recorded before; the views are
written one corner a session already. All of these stood in the pending
list after these runs; the ECO 1 stage was then changed and both ECO 1
levels laid out again (``runs/eco1.rst``), and the derivative's bound was
written again by its rule.

ECO 2 is not laid out again. Its spare mapping rests on the netlist of the
derivative's earlier base, and its steps run at commit 1e1689e.
