Cardigan-SEQ specification
==========================

Cardigan-SEQ is the settling and input-history equalizer behind one interleaved
RF-sampling ADC. The converter has 16 track-and-hold phases at 8.5 GS/s and
delivers 8 samples of 12 bits in every cycle of ``core_clk`` (1.0625 GHz,
941.176 ps). Two consecutive cycles carry phases 0 to 7 and then phases 8 to 15,
and ``in_phase`` says which half a cycle holds. The block removes two analog
errors, the charge that each phase keeps from its last conversion and the leak
of each sample into the next one through the shared input network, and it never
stalls. It is one flat level, ``cardigan_seq``, in ASAP7 with 24 SRAM macros.

This document fixes every bit of the function, the pipeline and the memories.
The ports, the register map and the outcome of every access that can meet
another are in the Cardigan-SEQ interface specification. The floorplan and
the clock tree are derived in the Cardigan-SEQ floorplan document.

Number formats
--------------

All data are two's complement. ``W`` is the package parameter ``COEF_WIDTH``
(10 to 14). The following functions are used everywhere below.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``coef(field)``
     - The top ``W`` bits of a 14-bit coefficient field, ``field[13:14-W]``, read
       as a signed number with ``W-1`` fraction bits (range -1 to 1 - 2^-(W-1)).
   * - ``rnd(v)``
     - ``(v + 2^(W-2)) >>> (W-1)``: a product of a coefficient and an integer,
       rounded half up to an integer.
   * - ``sat_n(v)``
     - ``v`` clamped to -2^(n-1) .. 2^(n-1)-1.
   * - ``x14``
     - The 12-bit input sample shifted left by 2. Every internal sample value
       (``r``, ``z``, ``f``, ``y``) counts in units of a quarter input LSB.
   * - ``bin(v)``
     - ``{~v[11], v[10:7]}``: the amplitude bin (0 to 31) of a 12-bit sample,
       bin 0 holding the most negative values.

The 14-bit fields are what software writes. Only their top ``W`` bits reach the
arithmetic, so a smaller ``COEF_WIDTH`` truncates the coefficients toward
minus infinity and changes nothing else.

Samples and phases
------------------

Sample ``k`` (slot ``k``, 0 to 7) of a cycle is ``in_data[12k+11:12k]``, and
slot 0 is the earliest in time. Its phase is ``p = 8*in_phase + k``. A cycle
with ``in_valid`` high is a *valid block*. Residue lane ``k`` serves slot ``k``,
so it handles phases ``k`` and ``k+8``.

Every block, valid or not, takes two attributes at the input stage and keeps
them through the whole pipeline:

* ``corr``, the value of ``CTRL.CORR_EN`` when the block entered;
* ``tag``, the active coefficient set when the block entered (0 or 1).

Settling residue
----------------

For each phase ``p`` the block keeps the previous raw sample ``V[p]`` (12 bits,
held in the input stage), and each lane keeps a two-entry ring of residue
states (14 bits). For a valid block
with ``corr`` = 1, lane ``k`` processes its sample ``x`` of phase ``p`` as
follows.

#. ``row = {p[3], bin(V[p])}``. The pole and gain are ``a = coef(pole)`` and
   ``g = coef(gain)`` of that row in the lane's bank of the block's ``tag``
   (bank A for tag 0, bank B for tag 1).
#. ``r_old`` is the ring entry written two valid ``corr`` = 1 blocks earlier in
   this lane, whatever half those blocks carried.
#. ``r = sat14(rnd(a * r_old + g * (V[p] << 2)))``. Note that the two products
   are added before a single rounding.
#. ``z = sat14(x14 - r)``.
#. ``r`` is written into the ring, and ``V[p] = x``.

While the converter runs, consecutive valid blocks alternate halves, so
``r_old`` is the state of the same phase and step 3 is the model

``r_p[n] = sat(a(p,b) * r_p[n-1] + g(p,b) * x_p[n-1])``, with ``b = bin(x_p[n-1])``.

A valid block whose half repeats the half of the previous valid block breaks
that pairing. The block is then processed exactly as written above: the ring
entry belongs to the other phase, and ``V[p]`` is the sample of the previous
cycle. Every valid block whose half repeats that of the previous valid block
sets ``FLAGS.REPEAT_HALF``, with ``corr`` 1 or 0. The first valid block after a
core reset never sets it.

Invalid blocks change neither the ring nor ``V``. A block with ``corr`` = 0,
valid or not, clears both ring entries and all ``V[p]`` to zero, and its
samples pass with ``z = x14``. Reset leaves ``CORR_EN`` at 0, so the states are
zero before the first corrected block. A block that arrives while the core
reset is asserted is dropped: it counts as an invalid block with ``corr`` = 0.
Note that ``corr`` travels with invalid blocks too, because the carry chain
below needs it to tell a hold from a clear.

Input history
-------------

The shared network leaks each sample into the next one in time:

``y[t] = sat(z[t] - h(t) * y[t-1])``

with one history coefficient ``h`` per phase. We solve it a block at a time.
For a valid block with ``corr`` = 1, half ``H`` and tag ``T``, slot ``k`` uses
``h_k = coef(HIST[T][8H+k])`` and the look-ahead product ``c_k = C[T][8H+k]``
defined below.

Look-ahead products
~~~~~~~~~~~~~~~~~~~

For each set and each half, with ``h_k`` as above and all values ``W``-bit
coefficients:

* ``c_0 = sat_W(-h_0)``
* ``c_k = sat_W(rnd(-(h_k * c_(k-1))))`` for ``k`` = 1 to 7, the product taken
  at ``2W`` bits before rounding.

So ``c_k`` is ``(-1)^(k+1) h_0 ... h_k`` within rounding. ``M = c_7`` is the
carry factor of a block. The products are recomputed for the shadow set after
every write of a shadow history coefficient (see the interface specification,
section Swap).

Block arithmetic
~~~~~~~~~~~~~~~~

Inside the block (all ``f`` are 18 bits):

* ``f_0 = z_0``
* ``f_k = z_k - rnd(h_k * f_(k-1))`` for ``k`` = 1 to 7.

With ``|h| <= 1`` and ``|z| < 2^13`` every ``|f_k|`` stays below ``8 * 2^13 + 8``,
so 18 bits never overflow and ``f`` has no saturation.

The last output of a block carries into the next block. ``Y[b]`` is the carry
of block ``b``, and a two-block look-ahead keeps the loop at two cycles:

* ``G[b] = f_7[b] + rnd(M[b] * f_7[b-1])`` (19 bits)
* ``Q[b] = sat_W(rnd(M[b] * M[b-1]))``
* ``Y[b] = sat14(G[b] + rnd(Q[b] * Y[b-2]))``

and the outputs of the block are

* ``y_k = sat14(f_k + rnd(c_k * Y[b-1]))`` for ``k`` = 0 to 6
* ``y_7 = Y[b]``.

``M[b-1]`` and ``f_7[b-1]`` are those of the block before, computed with that
block's own half and tag.

Every cycle is a block of the carry chain, so the carry sees three kinds of
block:

.. list-table::
   :header-rows: 1

   * - Block
     - ``f_7``, ``M`` passed to the next block
     - Carry ``Y[b]``
     - Outputs
   * - valid, ``corr`` = 1
     - its own
     - the look-ahead above
     - ``y_k`` as above
   * - invalid, ``corr`` = 1 (hold)
     - ``f_7 = 0``, ``M = 1``
     - ``Y[b] = Y[b-1]``
     - none
   * - ``corr`` = 0
     - ``f_7 = 0``, ``M = 0``
     - ``Y[b] = 0``
     - ``y_k = z_k = x14``

``M = 1`` cannot be written as a ``W``-bit coefficient, so a block after a hold
takes ``G[b] = f_7[b]`` and ``Q[b] = M[b]`` exactly. A block after a ``corr`` = 0
block takes ``G[b] = f_7[b]`` and ``Q[b] = 0``. With these rules an invalid
cycle changes neither the carry nor any later output, and the first corrected
block after ``corr`` = 0 starts from a zero history.

The look-ahead skips the saturation of ``Y[b-1]``. After an output clips,
``Y[b]`` can therefore differ from what ``y_0`` to ``y_6`` of the same block
imply. An example with ``M`` = 0.5 for every block: ``Y[0]`` = 8000,
``f_7[1]`` = 6000 and ``f_7[2]`` = 0 give ``Y[1]`` = sat(10000) = 8191 and
``Y[2]`` = 3000 + 0.25 * 8000 = 5000 (``G[2]`` = 0 + 0.5 * 6000 and
``Q[2]`` = 0.25), where the one-step recursion from the clipped ``Y[1]`` would
give 0.5 * 8191 = 4096. The model reproduces this exactly, and the bench has a
clipping test.

Outputs
~~~~~~~

``out_valid`` is high for a valid block, ``LATENCY`` cycles after the block was
sampled at the ports. Sample ``k`` is ``out_data[14k+13:14k] = y_k``. While
``out_valid`` is low, ``out_data`` keeps the last valid block (zero after a
core reset).

Adaptation
----------

Adaptation runs beside the data path and estimates, per phase and bin, how far
the coefficients are off. Its error signal is the residue-corrected sample
``z`` itself: a correct residue model leaves ``z`` uncorrelated with the
previous residue and the previous sample of the same phase.

For every valid block with ``corr`` = 1, each lane ``k`` whose adaptation runs
(``CTRL.ADAPT_RUN[k]``) updates row ``row`` (the row its residue step read) of
its accumulator bank. With ``e = z``, ``s(v) = 1`` for ``v < 0`` and ``0``
otherwise:

* ``pole_acc += (s(e) ^ s(r_old)) ? -1 : +1``
* ``gain_acc += (s(e) ^ s(V[p])) ? -1 : +1``
* ``hit_count += 1``

``V[p]`` here is the value before the block's own sample replaced it. The
accumulators are 24 bits and wrap; after a clear they cannot reach their ends,
because the count stops first. When ``hit_count`` is 65,535 the update is
dropped whole, so that the row stays consistent, and ``FLAGS.HIT_SAT[k]`` is
set. Every update lands, including updates of one row in consecutive valid
blocks and at any distance across invalid cycles.

Software halts a lane (``ADAPT_RUN[k]`` = 0), reads the accumulators, computes
new coefficients, rewrites the whole shadow set and commands a swap. The
interface specification gives the sequence and its waits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Kit cell
     - Count
     - Row address
     - Row content
   * - Coefficient bank A and B of lane ``k``
     - ``fakeram7_64x28`` (single port)
     - 16
     - ``{p[3], bin}``
     - ``[13:0]`` pole field, ``[27:14]`` gain field
   * - Accumulator bank of lane ``k``
     - ``fakeregfile_64x64`` (one read, one write port)
     - 8
     - ``{p[3], bin}``
     - ``[23:0]`` pole_acc, ``[47:24]`` gain_acc, ``[63:48]`` hit_count

Both macros read synchronously: the row addressed at a rising edge appears on
the output after the clock-to-output delay and stays until the next access.
A read of the row that the same edge writes returns the old content. The
kit's views are typical only (0.7 V, 25 C); every figure that rests on them
is an estimate. The kit's Liberty power of the banks is clock energy alone, so
power and IR drop are computed with 1.2 mW more on each ``fakeram7_64x28``
and 2.5 mW more on each ``fakeregfile_64x64``, 39.2 mW for all 24. The banks
are not reset. The data path reads only the bank of
each block's own tag, and the register port reaches the shadow bank only
once no block with the old tag is left in the pipeline, so the two never
meet on one bank.

Pipeline
--------

The block is pipelined for 941 ps. What is left of a cycle at the slow corner,
after 30 ps of uncertainty, about 60 ps of flip-flop overhead and the 5%
derates, is about 780 ps of cell and wire delay. A 14 by 14 multiply does not
fit there, so each product is split over two stages.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles
     - Content
   * - Input stage
     - 2
     - port registers; tag, ``corr`` and previous samples
   * - Residue lane
     - 8
     - bank address register, macro read, capture register, bank mux, ``g*V``
       product, two-cycle residue loop, subtraction
   * - History inversion
     - 20
     - 7-step chain (two cycles a step), ``G`` and ``Q``, two-cycle carry loop,
       7 corrections, output registers
   * - Total (``LATENCY``)
     - 30
     -

Two loops are fixed at two registers each and must never get a third, because
that changes the arithmetic. The residue loop of a lane holds its two ring
entries in its two registers, and both advance only on a valid ``corr`` = 1
block, which is what makes the ring exact across invalid cycles. The carry loop
runs the even and odd blocks as two interleaved chains, one register each.
The coefficient path is no loop: the bank address comes from a raw sample.

The accumulator update reads a row, adds in the next cycle and writes in the
one after. Every update still in flight, up to a write on the same edge as the
new read, is forwarded by its pipeline position.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.941176 ns (grade 1200: 0.833333 ns)
     - data path, banks, coefficient unit, register decode
   * - ``reg_clk``
     - 10 ns, asynchronous
     - register port only
   * - ``scan_clk``
     - 10 ns
     - every flip-flop in test

The block comes in two speed grades, built from the same RTL, outline, pins
and macro places, which differ in the period of ``core_clk`` alone.

.. list-table::
   :header-rows: 1

   * - Level
     - ``core_clk``
     - Converter
   * - ``cardigan_seq`` (released grade)
     - 1.0625 GHz, 0.941176 ns
     - 8.5 GS/s
   * - ``cardigan_seq_1200``
     - 1.2 GHz, 0.833333 ns
     - 9.6 GS/s

Everything else holds for both grades: ``reg_clk`` and ``scan_clk`` at 10 ns,
the three modes, the port budgets (330 ps in and 470 ps out on the sample
ports, counted from the mean arrival at the registers, and 4 ns on the register
and test ports), the uncertainties, the 350 ps insertion limit and the skew and
offset bounds. The crossings between ``core_clk`` and ``reg_clk`` and the
paths of the reset inputs into their synchronizers are bounded by one core
period of the grade, in whole ps (941 ps and 833 ps). The period of each grade is set in one table of the
constraints, which the layout flow and the bench read as well.

There are three timed modes. In ``func``, ``scan_mode`` = 0 and ``scan_en`` =
0. In ``shift``, ``scan_mode`` = 1 and ``scan_en`` = 1. In ``capture``,
``scan_mode`` = 1 and ``scan_en`` = 0. A clock mux at the root of each tree
(core and reg) selects ``scan_clk`` while ``scan_mode`` is 1, so both shift and
capture are clocked by ``scan_clk`` alone. ``scan_mode`` is static during a
test, which keeps the free-running ``core_clk`` away from the flip-flops while
``scan_en`` falls for capture. ``scan_en`` drives the test enable of every
clock gate and blocks the chip enables of every bank.

The capture cycle is one ``scan_clk`` pulse with ``scan_en`` low, between two
shifts. Every flip-flop then takes its functional input, the clock gates
follow their functional enables and the banks their chip and write enables.
Because both trees hang on one clock here, the registers of the two domains
clock each other across the register port (synchronizers, command words, read
data) on the same edge, and the ``capture`` mode times those paths with no
exception between the trees. The ``reg_clk`` tree reaches its registers
earlier than the ``core_clk`` tree, so these paths need hold margin that the
functional mode, where the two clocks are unrelated, never asks for.

Each domain has an active-low reset (``core_rst_n``, ``reg_rst_n``), which
may be asserted at any time. ``core_rst_n`` clears the first stage of the core
reset synchronizer asynchronously. ``reg_rst_n`` clears the first and second
stages of the register port's reset synchronizer asynchronously, and the
second stage masks ``reg_ack`` and ``reg_rdata`` from the moment ``reg_rst_n``
falls. Neither input reaches any other flip-flop. The domain's reset is the
synchronizer's last stage, which has no asynchronous clear and follows the
stage before it, so it rises and falls on edges of the domain's clock, and
every flip-flop, and every level that the other domain reads, sees one value
of it at each edge. The core reset masks ``out_valid`` and ``out_data`` from the edge on which it rises. The
synchronizer stages stay off the scan chains, and those cleared by the inputs
are the only flip-flops with an asynchronous reset. All other flip-flops reset
synchronously, on the domain's reset, or not at all. The adaptation lanes, the coefficient unit's product sequencer and the
register banks are clock-gated, and every gate enable includes its domain's
reset, a pipeline-busy term and a register-access term.

Scan
----

Full scan in 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by
location after the first global placement, each chain inside one clock tree,
and the ``reg_clk`` flip-flops on a chain of their own. The RTL has the scan
ports with ``scan_out`` tied low.

Output clamp and revision 2 (ECO 2)
-----------------------------------

The level ``cardigan_seq_compact_eco2`` is the compact derivative with a change
made in the metal layers alone. The down-converter east of the block negates
the corrected samples, and -8192 has no 14-bit negation, so every output sample
of this level is

``y_k = max(sat_14(v), -8191)``

in every block, with ``corr`` 1 or 0. The value 8191 is kept. The clamp acts
after the output registers, on ``out_data`` alone. The carry ``Y[b]``, the
look-ahead and every register keep ``sat_14`` exactly as above, so no later
block changes. ``out_data`` still keeps the last valid block while
``out_valid`` is low (zero after a core reset, which the clamp leaves at zero).

For example, a block with ``corr`` = 0 and ``-2048`` in every slot has
``x14 = -8192``, so ``out_data`` carries -8191 in every slot. A block whose
``sat_14`` result is -8190 or -8191 leaves unchanged.

The identifier reads 0x53455102. Its low byte is the revision of the function
that software sees, 2 for the clamp, whether the change is made in the metal
layers (this level) or in a new base (base revision B below). Nothing else
changes, neither a register, the latency nor a port. The other levels keep the
outputs and identifier given above.

Base revision B
---------------

The level ``cardigan_seq_compact_b`` is the compact derivative laid out again
from a new base that carries ECO 2's function: the output clamp above and the
identifier 0x53455102, whose low byte gives the function's revision, 2, as for
ECO 2. Software therefore treats ECO 2 and base revision B alike. Clocks,
modes, ports, registers, latency and throughput are the derivative's.
