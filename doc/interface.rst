Cardigan-SEQ interface specification
====================================

This is what is seen at the ports and registers of ``cardigan_seq``. It is
meant to be complete enough to write a testbench from. The arithmetic is in
the Cardigan-SEQ specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - west
     -
     - main clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - west
     - async
     - core domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - core_clk
     - the cycle carries a block
   * - ``in_phase``
     - in
     - 1
     - west
     - core_clk
     - 0: phases 0 to 7, 1: phases 8 to 15
   * - ``in_data``
     - in
     - 96
     - west
     - core_clk
     - sample ``k`` in bits ``12k+11:12k``, ``k`` = 0 earliest
   * - ``out_valid``
     - out
     - 1
     - east
     - core_clk
     - the cycle carries a corrected block
   * - ``out_data``
     - out
     - 112
     - east
     - core_clk
     - sample ``k`` in bits ``14k+13:14k``
   * - ``reg_clk``
     - in
     - 1
     - north
     -
     - register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - north
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - north
     - reg_clk
     - request, held until acknowledged
   * - ``reg_we``
     - in
     - 1
     - north
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - north
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - reg_clk
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - reg_clk
     - read data, valid with ``reg_ack``
   * - ``scan_clk``
     - in
     - 1
     - south
     -
     - test clock
   * - ``scan_mode``
     - in
     - 1
     - south
     - static
     - test mode: both clock trees run on ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan_clk
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - south
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan_clk
     - chain outputs (tied low in the RTL, stitched in the layout)

In normal operation ``scan_mode`` and ``scan_en`` are 0, and ``core_clk`` and
``reg_clk`` run without stopping. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Input delay is
330 ps on ``in_*``, output delay 470 ps on ``out_*``, and 4.0 ns on the
register port, all counted from the mean clock arrival at the registers.

Samples
-------

A block is presented with ``in_valid`` high for one cycle and is never refused.
Its corrected samples appear with ``out_valid`` high exactly ``LATENCY`` = 30
cycles later: a block sampled at rising edge ``t`` of ``core_clk`` is on
``out_*`` after edge ``t + 30``. The order of blocks is kept. While
``out_valid`` is low, ``out_data`` holds the last valid block. Throughput is 8
samples per cycle with ``in_valid`` high in every cycle.

Register port protocol
----------------------

The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
``reg_req`` on a rising edge of ``reg_clk``, and holds all four until it
samples ``reg_ack`` high. ``reg_ack`` is high for exactly one cycle, and
``reg_rdata`` carries the read value in that cycle (zero for a write). It
keeps that value until the next acknowledge. In the cycle after the
acknowledge the master either drops ``reg_req`` or presents its next request.

An access takes a few ``reg_clk`` cycles: the request crosses into
``core_clk`` through a two-stage synchronizer, the core side performs it and
raises an acknowledge level, which returns through another synchronizer. The
core side copies address, data and direction when it accepts the request, so
the access that it performs never changes afterwards. Some accesses wait on
the core side, as listed under each register. Unmapped addresses read as zero
and ignore writes.

The handshake latency is counted in rising edges of ``reg_clk``. An access
starts on edge ``S``, the first edge that samples ``reg_req`` high while the
port is free, and ``reg_ack`` rises on edge ``A``. With ``Tc`` and ``Tr`` the
periods of ``core_clk`` and ``reg_clk``:

.. list-table::
   :header-rows: 1

   * - Interval
     - Edges
     - At 1.0625 GHz and 100 MHz
   * - ``S`` to ``A``, access that does not wait
     - floor(4 Tc / Tr) + 3 to floor(5 Tc / Tr) + 3
     - 3
   * - ``A`` to the next ``S``
     - floor(2 Tc / Tr) + 3 to floor(3 Tc / Tr) + 3
     - 3

A ``COEF`` read takes 3 and an ``ACC_SEL`` write to a halted lane 2
``core_clk`` cycles more: n cycles more give floor((4+n) Tc / Tr) + 3 to
floor((5+n) Tc / Tr) + 3 edges, still 3 at the rated clocks.

The request level needs two ``core_clk`` cycles through its synchronizer, the
command and its decode take one cycle each, and the acknowledge level rises
one cycle later. Depending on the phase of the two clocks, the core side thus
answers 4 to 5 ``core_clk`` cycles after edge ``S``. The acknowledge level is
seen on the second ``reg_clk`` edge after that, and ``reg_ack`` rises on the
next. An access that waits on the core side takes longer by its wait.

``reg_ack`` falls on edge ``A + 1`` whatever ``reg_req`` does, because the
port drops its request level towards the core on edge ``A`` by itself. The
return half of the handshake therefore shows at the ports only as the earliest
start of the next access. The core side drops its acknowledge level 2 to 3
``core_clk`` cycles after edge ``A``, two edges later the port has seen it
fall, and the next access can start on the edge after. A request presented in
the cycle after the acknowledge is first sampled on edge ``A + 2`` and starts
on ``A + 3``.

A synchronizer flip-flop that samples its input as it changes can resolve one
cycle of its own clock late. At the nominal clocks the acknowledge level
changes at least 4 ns before the ``reg_clk`` edge that samples it, so only the
crossings into ``core_clk`` can be late, and one more ``core_clk`` cycle
stays inside the same ``reg_clk`` cycle. The counts at the nominal clocks
therefore do not depend on how the synchronizers resolve.

Registers
---------

Addresses are word addresses. Bits that the table does not name read as zero
and ignore writes, writes to RO registers are ignored, and ``CLEAR`` reads as
zero. Reset values are those after a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x53455101
     - block identifier
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` CORR_EN, ``[15:8]`` ADAPT_RUN per lane
   * - 0x002
     - ``STATUS``
     - RO
     - 0x0000FF00
     - ``[0]`` ACTIVE_SET, ``[1]`` SWAP_PENDING, ``[2]`` SEQ_BUSY,
       ``[15:8]`` HALTED per lane
   * - 0x003
     - ``FLAGS``
     - RW1C
     - 0
     - ``[0]`` REPEAT_HALF, ``[1]`` ACCESS_ERROR, ``[15:8]`` HIT_SAT per lane
   * - 0x004
     - ``SWAP``
     - RW
     - 0
     - ``[0]`` the set to make active
   * - 0x005
     - ``BLOCK_COUNT``
     - RO
     - 0
     - valid blocks taken at the input stage since reset, modulo 2^32
   * - 0x006
     - ``SWAP_BLOCK``
     - RO
     - 0
     - ``BLOCK_COUNT`` when the last swap was taken, which is the number
       of the first valid block with the new set (blocks counted from 0)
   * - 0x008
     - ``CLEAR``
     - WO
     -
     - ``[7:0]`` lanes whose accumulator banks are cleared
   * - 0x010
     - ``ACC_SEL``
     - RW
     - 0
     - ``[8:6]`` lane, ``[5:0]`` row; a write loads ``ACC_*``
   * - 0x011
     - ``ACC_POLE``
     - RO
     - 0
     - pole_acc of the selected row, sign-extended
   * - 0x012
     - ``ACC_GAIN``
     - RO
     - 0
     - gain_acc of the selected row, sign-extended
   * - 0x013
     - ``ACC_COUNT``
     - RO
     - 0
     - hit_count of the selected row
   * - 0x020 to 0x02F
     - ``HIST[p]``
     - RW
     - 0
     - ``[13:0]`` shadow history coefficient of phase ``p``; reads return
       the top ``COEF_WIDTH`` bits of the written field, lower bits zero
   * - 0x200 to 0x3FF
     - ``COEF[lane][row]``
     - RW
     - not reset
     - address ``{1, lane[2:0], row[5:0]}``; ``[13:0]`` pole field,
       ``[27:14]`` gain field of the shadow bank's row

Control
~~~~~~~

A change of ``CTRL.CORR_EN`` applies to every block that enters after the
write has been acknowledged. Blocks that enter while the write is in progress
may see either value. Each block keeps the value that it entered with, so the
change is exact at a block boundary. A change of ``ADAPT_RUN`` applies to the
updates of every block that enters after the write has been acknowledged; for
blocks that entered earlier it may apply or not.

Swap
~~~~

The coefficients come in two sets. Each set has one bank per lane (set 0 in
bank A, set 1 in bank B) and 16 history coefficients with their look-ahead
products. The *active* set corrects the samples; the other, the *shadow* set,
is the only one that the register port reaches.

Writing ``SWAP`` names the set to make active. A swap is *pending* while
``SWAP`` differs from ``STATUS.ACTIVE_SET``. It is taken at the input stage in
the first cycle, valid or not, in which it is pending and the product
sequencer is idle; every block from that cycle on carries the new set and
every earlier block finishes with the old one. Writing the active set's number
again changes nothing, and writing it while a swap to the other set is pending
cancels that swap. ``SWAP_BLOCK`` gives the number of valid blocks that
had entered before the swap was taken, so block ``SWAP_BLOCK`` (counting the
valid blocks since reset from 0) is the first one with the new set.

Because the sets alternate, the shadow set after a swap holds what was active
before it, so every round of adaptation must rewrite the whole shadow set: all
512 ``COEF`` rows and all 16 ``HIST`` coefficients. A round that rewrites only
some rows brings the older rows back into use.

Every write of ``HIST[p]`` (re)starts the product sequencer, which recomputes
the 16 shadow products in at most 64 cycles and shows ``SEQ_BUSY`` meanwhile.

Waits of the coefficient accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read or write of ``COEF`` or ``HIST`` waits, before it is performed, until no
swap is pending and no block with the old set is still in the pipeline
(``LATENCY`` cycles after the swap). It then reaches the shadow set that exists
after that swap. Software therefore never needs to poll between a swap command
and the next round: a write that follows the command lands in the new shadow
set. The wait always ends, because a pending swap is taken in invalid cycles
too and the sequencer finishes on its own.

Adaptation access
~~~~~~~~~~~~~~~~~

Clearing ``ADAPT_RUN[k]`` halts lane ``k``: new updates stop, the updates in
flight are written, the forwarding state is cleared, and then
``STATUS.HALTED[k]`` rises, at most 4 ``core_clk`` cycles after the ``CTRL``
write is performed, so a ``STATUS`` read issued after the write's acknowledge
returns it. Setting it again resumes adaptation.

* A write of ``ACC_SEL`` for a halted lane reads that row into ``ACC_POLE``,
  ``ACC_GAIN`` and ``ACC_COUNT`` before it is acknowledged.
* A write of ``CLEAR`` writes zero to all 64 rows of each named lane before it
  is acknowledged (about 70 cycles).
* If a named lane is halting (``ADAPT_RUN[k]`` = 0, ``HALTED[k]`` = 0), the
  access waits until it has halted.
* If a named lane is running (``ADAPT_RUN[k]`` = 1), the access completes at
  once with no effect on any lane: ``ACC_*`` read zero after such an
  ``ACC_SEL`` write, and ``FLAGS.ACCESS_ERROR`` is set. ``ACC_SEL`` takes the
  written value. So a forgotten halt never hangs the port.

Hit counts saturate at 65,535; ``FLAGS.HIT_SAT[k]`` then stays set until
written with 1, and the saturated row stays frozen until it is cleared.

Resets
------

``core_rst_n`` and ``reg_rst_n`` may be asserted at any time, alone or
together. Each clears only the first stages of its domain's reset
synchronizer. The domain's reset rises on the first rising edge of the
domain's clock after the input falls (the second, if the input falls in the
setup window of the first), so that the registers take their reset values on
the next edge, and it falls on an edge as well: every register of the domain,
and every level that the other domain reads, sees one value of it at each
edge.

Core reset alone
~~~~~~~~~~~~~~~~

* Every core register returns to its reset value: ``CTRL`` (so correction and
  adaptation are off), ``SWAP`` and the active set (0), both sets of history
  coefficients and products (0), flags, counts and all loop states. The banks
  keep their contents. A core reset drops the accumulator updates not yet
  written, as it drops those blocks' outputs; each row keeps its old content or
  one whole update.
* ``out_valid`` and ``out_data`` are 0 from the first rising edge of
  ``core_clk`` in the reset, and samples are dropped. The blocks sampled on the
  first two rising edges of ``core_clk`` after ``core_rst_n`` rises are
  dropped; the block on the third edge (the fourth, if the release falls in the
  setup window of the first) is taken normally; it comes out uncorrected, since
  ``CORR_EN`` is 0.
* A register request that arrives during the reset waits and is performed
  after it. An access that the core side had accepted but not acknowledged is
  abandoned and performed again from the start after the reset, because the
  request is still raised.
* Once the core side has raised its acknowledge level, it keeps that level and
  the read data through a core reset until it sees the request fall, so an
  access that has completed is acknowledged exactly once with its data.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``reg_ack`` and ``reg_rdata`` are 0 while the reset is asserted, from the
  moment ``reg_rst_n`` falls, and the request level towards the core falls on
  the second rising edge of ``reg_clk`` in the reset.
* An access that the core side has accepted is completed there, but is not
  acknowledged, because the request fell. The core side treats the next rise
  of the request as a new access.
* After the reset the port starts a new access only once the core side's
  acknowledge has fallen, so an old acknowledge never answers a new request.
* A request that the master holds across the reset is therefore performed
  after it, a second time if the core side had already performed it before
  the reset. Every register is built so that repeating a write gives the same
  state: ``SWAP`` names a set, ``FLAGS`` clears by writing ones, ``CLEAR`` and
  ``HIST`` writes may be repeated.
* A request can start on the fourth rising edge of ``reg_clk`` after
  ``reg_rst_n`` rises (the fifth, if the release falls in the setup window of
  the first), once the core side's acknowledge has fallen.

Scan
----

``scan_mode`` = 1 puts both clock trees on ``scan_clk``. With ``scan_en`` = 1
the flip-flops shift along their chains; with ``scan_en`` = 0 one
``scan_clk`` pulse captures. Bank chip enables are blocked and every clock gate
is open while ``scan_en`` is 1. The chains are stitched in the layout; the
register-transfer level ties ``scan_out`` to zero and ignores ``scan_in``.

A test runs as follows, with ``scan_clk`` at 10 ns or slower:

1. Hold ``core_clk`` and ``reg_clk`` low, hold ``core_rst_n`` and
   ``reg_rst_n`` high, and set ``scan_mode`` to 1. It stays 1 for the whole
   test.
2. With ``scan_en`` = 1, shift the pattern in, one bit per ``scan_clk`` pulse.
3. Drop ``scan_en`` while ``scan_clk`` is low, at least half a period (5 ns)
   before the capture edge. ``scan_en`` is a static input in each mode and
   is not timed against ``scan_clk``, so it must be settled at every flip-flop,
   clock gate and bank before the pulse.
4. Give exactly one ``scan_clk`` pulse. Every flip-flop takes its functional
   input, including the synchronizers and the command and read-data words of
   the register port, which the two trees clock on this one edge.
5. Raise ``scan_en`` while ``scan_clk`` is low, again at least half a period
   before the next edge, and shift the response out while the next pattern
   goes in.

The other inputs keep the 4.0 ns budgets against ``scan_clk`` in both test
modes. The capture pulse also reaches the banks with their functional chip
and write enables, so a pattern that loads a write enable writes a bank row,
and a pattern that loads a read captures that bank's output. The pattern
generator must treat the banks as such, or the patterns must keep their enables
low. The reset synchronizers are not on the chains and capture the inactive
reset.

Output clamp and revision 2 (ECO 2 and base revision B)
--------------------------------------------------------

The levels ``cardigan_seq_compact_eco2`` and ``cardigan_seq_compact_b`` have the
derivative's ports, timing budgets and register map, with two differences:

.. list-table::
   :header-rows: 1

   * - Item
     - Other levels
     - ``cardigan_seq_compact_eco2`` and ``cardigan_seq_compact_b``
   * - ``ID`` (0x000)
     - 0x53455101
     - 0x53455102 (revision 2 of the function)
   * - ``out_data[14k+13:14k]``
     - -8192 to 8191
     - -8191 to 8191; a slot whose output register holds -8192 is driven as
       -8191

Software tells the clamp's function from the derivative's by the identifier's
low byte, which is the same on both levels that carry it. The clamp is
combinational logic between the output registers and the pins, so the outputs'
clock-to-output of these levels is later than the derivative's (the
integration notes give all three).
