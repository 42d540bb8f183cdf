Layout run r7: power grid over the banks
=========================================

A first static drop estimate of run r4 came close to the 2% limit. It was
made on the placed design at TT, fed at the M9 straps, with each coefficient
bank at 1.2 mW, each accumulator bank at 2.5 mW and the cells at a default
activity. The banks draw 39 of the 45 mW, and in r4 they reached the grid
only through the core grid's M5 straps, one or two pairs across each bank at
a pitch of 5.4 um. The worst drop sat at the accumulator banks of lanes 2 and
3 on the south edge.

The macro grid now has its own M5 strap pairs at a pitch of 1.08 um over
every bank, with vias down to the banks' M4 bars and up to M6. Run r6 tried
it from a copy of the grid script, and r7 repeats it from the committed one
with the same result.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst drop, VDD
     - Worst drop, VSS
     - M5 tracks used
     - Worst setup slack at SS
   * - r4
     - 1.83%
     - 1.69%
     - 12.2% of 517,488
     - +41.5 ps
   * - r7
     - 1.22%
     - 1.12%
     - 12.2% of 485,897
     - +43.5 ps

The straps take 6% of the M5 tracks, and routing stays light: the trial
global route uses 18.1% of all tracks with no overflow. The worst VDD point
is now at the coefficient banks of lane 0. The worst VSS point is the root
mux of ``core_clk``, which drives all clock pins before the tree is built, so
that one is not a fault of the grid.

Not included: the clock tree, the workload's activity and the wires of
routing. The estimate is repeated on the routed design.
