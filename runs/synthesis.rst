Synthesis trial
===============

Cardigan-SEQ is synthesized flat at the SS corner of the kit, against the
functional constraints. Flip-flops, latches and clock gates are RVT, and the
logic may take RVT or LVT cells. SLVT was not needed. DFFHQx4 is barred
because it has no scan twin and the layout swaps every flip-flop for its scan
flip-flop. Scan flip-flops and the thin ``xp`` cells are barred as in the
platform. Registers keep their RTL names and polarity, so that the
register-by-register checks can follow them, and the clock gates of the RTL
stay. The trial ran on the RTL of commit c9e150b, which holds every unit at
full size.

The kit's rising-edge flip-flops have an inverted output only. Keeping the
polarity therefore costs an inverter behind most registers, and inverters and
buffers make up about 11,300 of the 46,400 cells at width 14.

The timing estimate does not count the depth of the clock tree at the ports,
because the port budgets count from the mean clock arrival at the registers.
Register-to-register paths carry a late derate of 5% on top of the one in the
constraints, as margin for placement, so a slack of 0 ps below leaves about
40 ps at the constraints' own derate. Hold is not timed in synthesis.

Every width is rebuilt by ``make -f tools/synth.mk synth-widths``, one width by
``make -f tools/synth.mk synth COEF_WIDTH=12``, and the netlist of the
package's width is checked by ``make -f tools/synth.mk equiv``. A trial width
is set in a copy of the package under ``build/synth``.

Coefficient width
-----------------

.. list-table::
   :header-rows: 1

   * - COEF_WIDTH
     - Cells
     - Registers
     - LVT cells
     - Area (um2)
     - Worst slack (ps)
   * - 10
     - 40,090
     - 10,018
     - 11.4%
     - 9,039
     - +3
   * - 11
     - 41,607
     - 10,195
     - 8.3%
     - 9,277
     - +5
   * - 12
     - 42,845
     - 10,331
     - 11.3%
     - 9,439
     - +2
   * - 13
     - 45,111
     - 10,508
     - 13.2%
     - 9,719
     - +2
   * - 14
     - 46,425
     - 10,644
     - 14.8%
     - 9,914
     - +1

The counts include the 24 banks, which take 3,039 um2 of the area, and the
10 clock gates. Width 14 comes nearest the planned 50,000 cells (7% under),
and every narrower width is further away, so we keep COEF_WIDTH at 14.

Cells by unit
-------------

A second build keeps the units apart while it optimises across them, and
counts the cells of each. Its totals lie 0.4 to 1.7% above the flat ones.
Each lane includes its banks (two coefficient banks in the residue lane, one
accumulator bank in the adaptation lane). The eight residue lanes come out
identical, and the adaptation lanes differ by a few cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - 10
     - 11
     - 12
     - 13
     - 14
   * - History inversion
     - 15,025
     - 15,731
     - 16,566
     - 17,263
     - 17,684
   * - Residue lane, each
     - 1,650
     - 1,766
     - 1,798
     - 1,901
     - 1,939
   * - Adaptation lane, each
     - 696 to 703
     - 691 to 709
     - 678 to 687
     - 678 to 690
     - 704 to 715
   * - Lane, each
     - 2,346 to 2,353
     - 2,457 to 2,475
     - 2,476 to 2,485
     - 2,579 to 2,591
     - 2,643 to 2,654
   * - Eight lanes
     - 18,804
     - 19,716
     - 19,832
     - 20,672
     - 21,188
   * - Coefficient unit
     - 2,534
     - 2,800
     - 3,011
     - 3,280
     - 3,569
   * - Input stage
     - 1,552
     - 1,547
     - 1,541
     - 1,534
     - 1,539
   * - Register decode
     - 1,134
     - 1,140
     - 1,181
     - 1,147
     - 1,153
   * - Register port
     - 389
     - 388
     - 389
     - 392
     - 388
   * - Reset synchronizers
     - 6
     - 6
     - 6
     - 6
     - 6
   * - Top level (clock muxes, glue)
     - 944
     - 971
     - 1,047
     - 1,021
     - 1,096
   * - Total, units kept
     - 40,388
     - 42,299
     - 43,573
     - 45,315
     - 46,623
   * - Total, flat
     - 40,090
     - 41,607
     - 42,845
     - 45,111
     - 46,425

Worst paths at SS
-----------------

At width 14, with estimated wires and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``u_history.g_slot[4].g_step.weight[1]``
     - ``u_history.g_slot[4].g_step.lower[19]``
     - +0.7
   * - ``u_history.g_slot[1].g_step.weight[8]``
     - ``u_history.g_slot[1].g_step.upper[19]``
     - +0.9
   * - ``u_history.g_slot[4].g_step.weight[1]``
     - ``u_history.g_slot[4].g_step.lower[17]``
     - +1.7
   * - ``g_lane[0].u_adapt.done_valid``
     - ``g_lane[0].u_adapt.write_data[31]``
     - +2.9
   * - ``u_history.out_data[20]``
     - ``out_data[20]``
     - +153.8
   * - ``in_data[9]``
     - ``u_input_stage.port_data[9]``
     - +480.9

Each step of the history's feed-forward chain multiplies an 18-bit chain value
by one half of its coefficient in a single cycle: the weight is recoded, and
an adder tree sums the rows into the partial product register. These paths
grow with the coefficient, and the same kind leads at widths 12 and 13. At
width 10 the latest path starts at the core reset synchronizer, whose output
reaches every register with a synchronous reset through a buffer tree that is
left to layout. In the adaptation lanes, ``done_valid`` selects the forwarded
row (38 loads) ahead of the accumulator's adder. Slacks near zero are expected
here, since synthesis trades spare time for area. The ports have ample slack.

The first build counted the tree's depth at the ports as well, and missed the
clock on the east outputs:

.. code-block:: text

   Path from u_history.out_data[25]/QN to out_data[25]: arrives at 127.393, is needed at 105.775, slack -21.617

.. list-table::
   :header-rows: 1

   * - Build (width 14)
     - Cells
     - Worst path
     - Slack (ps)
   * - Tree depth at the ports
     - 47,729
     - ``u_history.out_data[25]`` to ``out_data[25]``
     - -21.6
   * - Tree depth left out at the ports
     - 47,755
     - ``g_lane[1].u_residue.residue_7[0]`` to ``g_lane[1].u_residue.z[12]``
     - +6
   * - Also 5% late derate between registers
     - 49,368
     - ``u_history.half_line[13]`` to ``u_history.g_slot[7].g_step.upper[21]``
     - +20

These three builds ran on an earlier state of the RTL, so their counts differ
from the table above.

Equivalence and constraints
---------------------------

The width-14 netlist is proved equal to the RTL in 15 s on 8 threads, with
``core_clk``, ``reg_clk`` and ``scan_clk`` as clocks and ``scan_en`` held at 0.
With several clocks, glitches on clocks and resets are not looked for.
Registers are matched freely rather than one to one, because bits that
nothing reads have no flip-flop. The register port's command word, for
example, loses its top four bits, and a strict one-to-one match then gives no
answer. The same check on a copy of the netlist with one AND gate turned into
an OR fails, as it should, and a package whose width it can't find stops the
trial build.

The early constraint checks pass on the width-14 netlist in both modes
(``sdc`` 24 of 24, ``constrained`` 19 of 19, ``exceptions`` 3 of 3, with 14
exceptions). The first try failed ``constrained`` on the clock ports of the
other mode (``scan_clk`` in functional mode, ``core_clk`` and ``reg_clk`` in
shift), which are now held low by case analysis. On the placed design of
layout run r7, where the scan chains are stitched, the scan ports' functional
budgets pass only when the sign-off configuration lists ``scan_in*`` and
``scan_out*`` for the functional mode (0.33 ns in, 0.47 ns out). A trial
configuration with that entry passed every early check there.

Open points
-----------

* Setup was judged on the estimate only. Slack after placement, hold and the
  synchronous reset's buffer tree are for the layout runs.
* The counts by unit come from a second build and differ slightly from the
  flat netlist.
