Layout run r4: first placement at full size
============================================

The synthesized netlist of all units (46,814 cells, 10,644 flip-flops) went
through floorplan, pin and macro placement, power grid, scan swap, global
placement, scan stitch, repair and detailed placement. The constraints were
the functional ones with delays added on ``scan_in`` and ``scan_out`` (see
run r5), in a copy outside the repository.

Run r2 took the outline from the first estimate of the netlist's area, 173.93
by 114.48 um, which came out 1.52 times wider than tall at 55.2%. We sized it
again from the placed netlist, to 171.72 by 114.48 um, exactly 1.5 and 56.0%
(run r3). In r3 the first accumulator bank had 9.9 um of logic to its west
and the other three only 7.8 um. Run r4 spaces the four banks of each edge so
that every one has 8.3 um, and keeps the last at the core's east edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - Worst setup slack at SS
     - Worst hold slack, no tree
   * - r2
     - 173.93 x 114.48
     - 55.2%
     - -7.1 ps
     - -12.2 ps
   * - r3
     - 171.72 x 114.48
     - 56.0%
     - +40.7 ps
     - -12.4 ps
   * - r4
     - 171.72 x 114.48
     - 56.0%
     - +41.5 ps
     - -12.2 ps

The worst path of r2 ran through the history inversion and that of r3 and r4
through the residue loop of lane 3. Both are logic paths whose wires add a few
picoseconds, so the 48 ps between r2 and r3 is placement noise between two
outlines rather than a gain of the smaller one. The goal at placement, no
worse than -47 ps, is met by all three.

The floorplan check on r4 passes:

.. code-block:: text

   PASS  utilization at the floorplan 56.0% (cells with scan 7723 um2 and macros 3277 um2 over 19659 um2), target 56%
   PASS  every macro is fixed, N or FS, on the placement grid and inside the core
   PASS  0 cells in macro halos
   PASS  327 of 327 pins on their edge
   PASS  16 of 16 scan chains complete
   PASS  coefficient band by plan: 970 um2 of cells on 1541 um2, density 63% (limit 65%)
   PASS  history band as placed: density 59% (limit 65%)

The placer moves the coefficient unit and the register file into the history
band, next to the history inversion and the accumulator banks that they
exchange 896 and 512 bits with. We keep it. A trial global route of r4 used
17.9% of the tracks on M2 to M7 with no overflow left, and its tightest gcell
was 88% full, west of the A banks of lanes 2 and 3. The RUDY map shows no hot
spot outside the macros.

Each stage took under 10 s on 8 threads: 3 s for the floorplan, 8 s for
global placement with the stitch, 5 s for repair and 5 s for detailed
placement. A whole run from the netlist to placement takes under a minute.

The check was seen to fail. Given a missing DEF and a DEF cut short, it stops
with a message and status 2. With bank A of lane 2 turned E and moved 10 nm,
it reports three failures:

.. code-block:: text

   FAIL  macro g_lane[2].u_residue.u_bank_a.u_macro is turned E, is off the placement grid
   FAIL  18 rows reach into a macro halo
   FAIL  216 cells in macro halos, such as _053573_ in the halo of g_lane[2].u_residue.u_bank_a.u_macro

The check after placement in the flow also failed once on purpose, with a
constraint on a pin that does not exist, a bank turned R90 and one cell cut
from VDD. It reported all three and wrote the design to
``3_5_place_dp-failed.odb``.

Not checked yet: static IR drop, the clock tree and everything after it.
