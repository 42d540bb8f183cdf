Release run of release 1.2
==========================

Release 1.2 removes the fault R33 of the design review (section "R33" of the
Cardigan-SEQ design review): the testbench's core-clock wait computed its
delay from the current time and the period, and a zero-cycle wait called more
than a quarter cycle after a falling edge of ``core_clk`` got a negative
delay. It signs grade 1200 off and releases both grades. The layouts, the RTL
and the limits did not change.

The fault and the guard
-----------------------

``wait_core(n)`` of release 1.1 (commit d25646b) ended at the quarter point
after falling edge number ``floor(now / T) + n``. For ``n`` = 0 that is the
quarter point of the current cycle, which lies in the past once the call
comes later than a quarter cycle after the falling edge. The ``resets`` run
calls ``wait_core(off)`` with ``off`` = 0 after a falling edge of ``reg_clk``,
at whatever phase of ``core_clk`` that edge falls.

The guard of the new wait (a computed delay that is not positive stops the
run with ``$fatal``, naming the call and the time) was first added alone to
the release 1.1 wait in a scratch copy of d25646b, and the ``resets`` run was
built with Verilator and run at 833.333 ps (``BENCH_DESIGN`` of grade 1200).
It stopped at once:

::

   [13270000] %Fatal: cardigan_seq_tb.sv:847: Assertion failed in cardigan_seq_tb.wait_core: wait_core(0) called at 13270.313 ns computes a delay of -0.415 ns, which is not positive

Without the guard, release 1.1's bench stops in Verilator with
"Encountered process that should've been resumed at an earlier simulation
time. Missed a time slot?" (below, at eight of nine periods).

The change
----------

``wait_core(n)`` with ``n`` >= 1 is unchanged: it ends a quarter cycle after
the n-th falling edge still to come. ``wait_core(0)`` now ends at the next
quarter point not yet passed: that of the current cycle if the call comes
before it, else the one after the next falling edge; a quarter point within
one time step (1 ps) of the call counts as passed, so a call at a quarter
point waits a whole cycle. A negative count and a delay that is not positive
stop the run with ``$fatal``. The only caller that can pass 0 is the loop
of the ``resets`` run that pulses the core reset ``off`` cycles into a
register read; its comment now states what it relies on. Every other call
passes a constant of 1 or more, or a count that the run's settings keep at 1
or more (the ``saturate`` run with ``+cycles`` under 2,000 now stops on the
negative count: ``wait_core(-1000) called at 9080.313 ns: no wait has a
negative count``, seen once with ``+cycles=1000``).

At 941.176 ps every call of release 1.1 came before its quarter point, so the
new wait lands where the old one did: the ``resets`` logs of both benches at
941.176 ps are the same line for line (28,218 output cycles, 377 register
accesses, end at 30,274.087 ns), apart from the simulator's own timing.

The power-mode bench took ``core_clk`` from two local parameters at the
released period. It now takes ``+period_ns``, which ``make power-modes``
passes from ``constraints/grades.txt`` as it does to the workload run, splits
it into high and low phases as the main bench does, prints it, and stops
without it. Its one computed delay, the idle mode's wait to the window start,
stops the run unless positive; the shift and capture set-up is whole tester
cycles from time 0 and must end exactly on the window start, which must lie on
a tester cycle. Each of the three guards was seen to fire once on grade 1200's
netlist in the project's simulator (an idle window starting at 100 ps, a shift
window starting at 205,000 ps, and no ``+period_ns``); the bench's messages:

::

   POWER idle set-up ran to 170.313 ns, which leaves a wait of -170213 ps to the window start at 100 ps
   POWER the shift window starts at 205000 ps, not on a tester cycle
   POWER no +period_ns for core_clk

Why each hunk
~~~~~~~~~~~~~

The diff below is ``git diff d25646b -- tb/cardigan_seq_tb.sv
tb/power_modes_tb.sv`` at commit 1a58007, as it is. One line per hunk:

#. ``cardigan_seq_tb.sv`` @@ -834: the wait states what ``n`` = 0 means and
   computes it, keeps ``n`` >= 1 as it was, and stops on a negative count or a
   delay that is not positive.
#. ``cardigan_seq_tb.sv`` @@ -2136: the one caller that passes 0 says what it
   relies on; comment only.
#. ``power_modes_tb.sv`` @@ -4: the fixed high and low phases of the released
   period go.
#. ``power_modes_tb.sv`` @@ -40: the period and its two phases, now set at run
   time.
#. ``power_modes_tb.sv`` @@ -47: ``core_clk`` from ``+period_ns``, split as in
   the main bench, printed, and the run stopped without it.
#. ``power_modes_tb.sv`` @@ -105: the idle wait is guarded; the test modes
   take no computed wait and must reach the window start exactly (the old
   check, set-up past the window start, is kept inside both).
#. ``power_modes_tb.sv`` @@ -132: a test-mode window must start on a tester
   cycle, which the set-up above needs.
#. ``power_modes_tb.sv`` @@ -166: the test-mode set-up runs tester cycles up
   to the window start rather than up to one cycle short of it followed by a
   computed wait; with the window at 200 ns both run the same 20 cycles.

No assertion, comparison, stimulus, test, coverage point or watchdog was
removed, loosened or shortened: the diff removes only the two local
parameters and the old wait's one delay statement, and every removed line's
check stands in the new code.

::

   diff --git a/tb/cardigan_seq_tb.sv b/tb/cardigan_seq_tb.sv
   index 1b9f332..327e7e8 100644
   --- a/tb/cardigan_seq_tb.sv
   +++ b/tb/cardigan_seq_tb.sv
   @@ -834,14 +834,34 @@ module cardigan_seq_tb;
        reg_access(1, addr, data, rd, aborted);
      endtask

   -  // Falling edges of core_clk lie on a fixed grid, so a wait is one delay
   -  // that ends a quarter cycle after the n-th falling edge, clear of both edges.
   +  // Falling edges of core_clk lie on a fixed grid, so a wait is one delay that
   +  // ends at a quarter point, a quarter cycle after a falling edge, clear of both
   +  // edges. wait_core(n) with n >= 1 ends a quarter cycle after the n-th falling
   +  // edge still to come. wait_core(0) ends at the next quarter point not yet
   +  // passed: the one of the current cycle if the call comes before it, else the
   +  // one after the next falling edge; a call at a quarter point waits a whole
   +  // cycle. So every wait ends after the call, whatever the period and the phase
   +  // of the call. A delay that is not positive stops the run.
      task automatic wait_core(int n);
        real now;
   +    real delay;
        longint fall;
        now = $realtime;
   -    fall = longint'($floor((now + 0.0001) / core_cycle)) + longint'(n);
   -    #(real'(fall) * core_cycle + core_cycle / 4.0 - now);
   +    if (n < 0) begin
   +      $fatal(1, "wait_core(%0d) called at %0.3f ns: no wait has a negative count", n, now);
   +    end
   +    if (n == 0) begin
   +      // quarter points within a time step of the call count as passed
   +      fall = longint'($floor((now + 0.001 - core_cycle / 4.0) / core_cycle)) + 1;
   +    end else begin
   +      fall = longint'($floor((now + 0.0001) / core_cycle)) + longint'(n);
   +    end
   +    delay = real'(fall) * core_cycle + core_cycle / 4.0 - now;
   +    if (delay <= 0.0) begin
   +      $fatal(1, "wait_core(%0d) called at %0.3f ns computes a delay of %0.3f ns, which is not positive",
   +             n, now, delay);
   +    end
   +    #(delay);
      endtask

      task automatic wait_reg(int n);
   @@ -2136,7 +2156,9 @@ module cardigan_seq_tb;
        wait_core(300);
        stream_on = 0;

   -    // core reset at each phase of a register read
   +    // core reset at each phase of a register read; the waits start at a
   +    // falling edge of reg_clk, at any phase of core_clk, and off = 0 pulses
   +    // the reset from the next quarter point not yet passed
        start_stream(70, 0);
        for (int off = -12; off < 96; off++) begin
          logic [9:0] addr;
   diff --git a/tb/power_modes_tb.sv b/tb/power_modes_tb.sv
   index a4196c0..a4d6915 100644
   --- a/tb/power_modes_tb.sv
   +++ b/tb/power_modes_tb.sv
   @@ -4,8 +4,6 @@ module power_modes_tb;
      timeunit 1ns;
      timeprecision 1ps;

   -  localparam real CORE_HIGH = 0.471;
   -  localparam real CORE_LOW = 0.470;
      localparam real REG_PERIOD = 10.0;
      localparam real TESTER_PERIOD = 10.0;
      localparam logic [9:0] A_CTRL = 10'h001;
   @@ -40,6 +38,9 @@ module power_modes_tb;
      longint window_from_ps;
      longint window_ps;
      bit functional_clocks = 0;
   +  real core_period;
   +  real core_high;
   +  real core_low;

      function automatic logic [63:0] random_word();
        return {$urandom(), $urandom()};
   @@ -47,12 +48,19 @@ module power_modes_tb;

      `include "power_banks.svh"

   -  // functional clocks at the bench's periods, reg_clk offset as in the bench
   +  // functional clocks: core_clk at the grade's period (+period_ns), split into
   +  // high and low phases as the main bench does, and reg_clk offset as there
      initial begin
   +    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
   +      $fatal(1, "POWER no +period_ns for core_clk");
   +    end
   +    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
   +    core_low = $floor((core_period - core_high) * 1000.0 + 0.5) / 1000.0;
   +    $display("POWER core_clk %0.6f ns (high %0.3f ns, low %0.3f ns)", core_period, core_high, core_low);
        wait (functional_clocks);
        forever begin
   -      #(CORE_LOW) core_clk = 1;
   -      #(CORE_HIGH) core_clk = 0;
   +      #(core_low) core_clk = 1;
   +      #(core_high) core_clk = 0;
        end
      end

   @@ -105,12 +113,22 @@ module power_modes_tb;
        end
      endtask

   +  // The idle set-up ends at an arbitrary time, so its wait is computed, and a
   +  // wait that is not positive stops the run. The test modes' set-up is whole
   +  // tester cycles from time 0, which must end exactly at the window start.
      task automatic wait_window();
   -    if ($realtime * 1000.0 > window_from_ps) begin
   -      $fatal(1, "POWER %s set-up ran to %0.3f ns, past the window start at %0d ps", mode, $realtime,
   +    real delay_ps;
   +    if (mode == "idle") begin
   +      delay_ps = real'(window_from_ps) - $realtime * 1000.0;
   +      if (delay_ps <= 0.0) begin
   +        $fatal(1, "POWER %s set-up ran to %0.3f ns, which leaves a wait of %0.0f ps to the window start at %0d ps",
   +               mode, $realtime, delay_ps, window_from_ps);
   +      end
   +      #(delay_ps * 1ps);
   +    end else if (longint'($realtime * 1000.0) != window_from_ps) begin
   +      $fatal(1, "POWER %s set-up ended at %0.3f ns, not at the window start at %0d ps", mode, $realtime,
                 window_from_ps);
        end
   -    #((window_from_ps - $realtime * 1000.0) * 1ps);
      endtask

      task automatic close_window();
   @@ -132,6 +150,9 @@ module power_modes_tb;
        if (mode != "idle" && window_ps % longint'(TESTER_PERIOD * 1000.0) != 0) begin
          $fatal(1, "POWER the %s window of %0d ps is no whole number of tester cycles", mode, window_ps);
        end
   +    if (mode != "idle" && window_from_ps % longint'(TESTER_PERIOD * 1000.0) != 0) begin
   +      $fatal(1, "POWER the %s window starts at %0d ps, not on a tester cycle", mode, window_from_ps);
   +    end
        if (mode == "capture" && window_ps != longint'(TESTER_PERIOD * 1000.0)) begin
          $fatal(1, "POWER the capture window must be one tester cycle, not %0d ps", window_ps);
        end
   @@ -166,7 +187,7 @@ module power_modes_tb;
            in_data = {$urandom(), $urandom(), $urandom()};
            scan_mode = 1;
            scan_en = 1;
   -        while ($realtime * 1000.0 + TESTER_PERIOD * 1000.0 <= window_from_ps) begin
   +        while ($realtime * 1000.0 < real'(window_from_ps)) begin
              tester_cycle(1, 0);
            end
            wait_window();


Delays that depend on the time or the phase
-------------------------------------------

Every ``#`` and every use of ``$realtime`` or ``$time`` in the benches was
read (``tb/``, and the scan benches in ``scripts/``):

* ``tb/cardigan_seq_tb.sv``: ``wait_core`` was the only delay computed from
  the time. The clock generators, the ``reg_clk`` offset (0.313 ns), the start
  (0.1 ns) and the watchdog's 100 ns sleeps have fixed lengths from time 0.
  The reset pulses wait 0.2 of a period after an edge of their clock, and the
  core reset's release in ``bring_up`` comes 0.3 of a period after a
  ``wait_core``, so each is reached at a fixed phase and has a fixed length.
* ``tb/power_modes_tb.sv``: the wait to the window start, now guarded as
  above; every other delay is fixed.
* ``tb/clock_gate_tb.sv`` and ``tb/xcheck_tb.sv`` (locked): fixed clock
  half-periods, offsets and a watchdog of ``+limit_us``; ``$realtime`` and
  ``$time`` appear only in messages. Neither computes a delay, so neither has
  this fault. The clock-gate bench runs ``core_clk`` at 941 ps (0.470 and
  0.471 ns) whatever the grade; it judges gates against activity, not timing.
* ``tb/seq_model_pkg.sv`` and ``tb/power_workload_banks.sv``: no delays.
* ``scripts/scan_shift_tb.sv``, ``scan_capture_tb.sv``,
  ``scan_capture_reference_tb.sv``: fixed half-periods of the tester clock.

Periods
-------

``make bench-periods`` (in CI since commit 672727f) builds the bench once with
Verilator and runs ``+test=resets`` on the RTL at nine periods. With the new
bench, all nine pass:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Release 1.1 bench
     - This bench
     - Output cycles compared
   * - 0.80
     - stops ("Missed a time slot?")
     - pass
     - 32,099
   * - 0.8333
     - stops
     - pass
     - 31,046
   * - 0.833333
     - stops
     - pass
     - 31,046
   * - 0.834
     - stops
     - pass
     - 30,968
   * - 0.90
     - stops
     - pass
     - 29,024
   * - 0.91
     - stops
     - pass
     - 28,772
   * - 0.94
     - stops
     - pass
     - 28,231
   * - 0.941176
     - pass
     - pass
     - 28,218
   * - 1.00
     - stops
     - pass
     - 26,734

The release 1.1 column is the same target's script run on a scratch copy of
d25646b: 1 passed, 8 failed, so the target fails on the old wait.

Function checks
---------------

Sign-off's bench, coverage and mutant checks, each grade at its own period,
in the whole sign-off below:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - ``cardigan_seq``
     - ``cardigan_seq_1200``
   * - bench
     - every run passes
     - 15 of 15
     - 15 of 15
   * - netlist runs
     - every run passes
     - 20 of 20
     - 20 of 20
   * - lines
     - 90%
     - 99.60%
     - 99.60%
   * - branches
     - 90%
     - 98.97%
     - 98.97%
   * - mutants, all
     - 85%
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - mutants, control
     - 70%
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)

The survivors are those of release 1.0 in both grades: the test enable of
lane 2's clock gate stuck at 1, which no port shows and which the clock-gate
testbench catches (``make check-gates-bad``), and lane 1's bank-select load
inverted, which is equivalent under the testbench's shadow-set assertion
(``runs/function_r2.rst``). Neither needed a new test.

Power per mode
--------------

``make power-modes GRADE=cardigan_seq_1200`` on run ``g1200`` at commit
1a58007, at TT, with ``core_clk`` at 833.333 ps (0.417 ns high, 0.416 ns low,
as each log prints) in the workload and idle runs:

.. list-table::
   :header-rows: 1

   * - Mode
     - Cells (mW)
     - Banks, Liberty (mW)
     - Banks, specification (mW)
     - Total (mW)
     - Release 1.1 (mW)
   * - workload
     - 27.00
     - 65.64
     - 39.2
     - 131.84
     - 131.84
   * - idle
     - 17.37
     - 54.76
     - 39.2
     - 111.33
     - 103.42 (at 941.176 ps)
   * - shift
     - 4.55
     - 11.71
     - 39.2
     - 55.46
     - 55.46
   * - capture
     - 5.59
     - 11.76
     - 39.2
     - 56.55
     - 56.55

``make power-modes`` of the released grade on run ``signoff`` at the same
commit gave 122.59, 103.23, 55.38 and 56.44 mW, the figures of the
integration notes, unchanged (core_clk 0.941176 ns: 0.471 ns high, 0.470 ns
low, as the local parameters had it).

Cleanup
-------

* The equivalence job's settings in ``tools/`` name the kit's Liberty files
  from the platform setting, which the equivalence steps write into each job's copy; ``make
  equiv`` passed (EQUIVALENT, 22 s), and a copy left with the placeholder
  stopped the step before the equivalence run.
* The cell check gives the LVT share beside the SLVT share. At commit
  3118775: run ``signoff`` SLVT 0.87% (454 cells), LVT 10.60% (5,540 cells);
  run ``g1200`` SLVT 0.79% (423 cells), LVT 14.67% (7,877 cells).

Whole sign-off
--------------

A clean clone of commit c14e4f3, placed beside the locked limits with its
build folder under ``/var/cache``, ran ``make signoff`` (both grades from
synthesis to GDS, the views, the reference run with every offset at 0, the
sign-off command and the 9 own checks of each grade):

::

   cardigan_seq:      SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels
                      signoff: 9 passed, 0 failed
   cardigan_seq_1200: SIGNOFF PASS cardigan_seq_1200: 31 passed; not applicable: frozen, antenna, levels
                      signoff: 9 passed, 0 failed

Grade 1200's checks, from the sign-off log of that run:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 3 s
   PASS  bench        15 of 15 items passed, 679 s
   PASS  coverage     3 of 3 items passed, 706 s
   PASS  gatesim      20 of 20 items passed, 836 s
   PASS  mutants      2 of 2 items passed, 911 s
   PASS  slack        63 of 63 items passed, 311 s
   PASS  faults       10 of 10 items passed, 168 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_samples_per_cycle=8 synth_cells=47926 die_area_um2=20914 core_area_um2=19659 cell_area_um2=8267.1 wire_length_um=2.737e+05 power_mw=132.03 period_ns=0.83333 setup_slack_ns=0.021276 hold_slack_ns=0.007155 timed_endpoints=67696 exceptions=19 excepted_endpoints=170 max_delays_ns=0.833
   SIGNOFF PASS cardigan_seq_1200: 31 passed; not applicable: frozen, antenna, levels

Coverage and mutants in both grades, from the sign-off reports of that run:
lines 99.60%, branches 98.97%, mutants 29 of 30 (96.7%), control mutants 19
of 20 (95.0%). The survivors are those of release 1.0 (below).

Every sign-off figure of both grades equals its row of ``runs/signoff.csv``,
so the record was not renewed: no figure moved. The own checks' results
(clock tree, offset table, cells) equal those of the work tree's runs on the
same layouts; the only generated files that differed from the committed ones
were the two worst-path listings, by the commit named in their first line.

Release runs
------------

The clone was then moved to commit 35ceedf, which adds this record; between
c14e4f3 and 35ceedf only documents, the tools' README and the power-mode
bench's log line changed, none of which ``make signoff`` builds from. Both
release runs were made on the same build, side by side at ``-j 7`` (about 40
minutes each).

``signoff run signoff/cardigan_seq.toml --release``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 4 s
   PASS  bench        15 of 15 items passed, 589 s
   PASS  slack        63 of 63 items passed, 780 s
   PASS  coverage     3 of 3 items passed, 981 s
   PASS  gatesim      20 of 20 items passed, 1177 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 428 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cardigan_seq: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/cardigan_seq_1200.toml --release``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 3 s
   PASS  slack        63 of 63 items passed, 456 s
   PASS  coverage     3 of 3 items passed, 908 s
   PASS  bench        15 of 15 items passed, 964 s
   PASS  gatesim      20 of 20 items passed, 1127 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 444 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_samples_per_cycle=8 synth_cells=47926 die_area_um2=20914 core_area_um2=19659 cell_area_um2=8267.1 wire_length_um=2.737e+05 power_mw=132.03 period_ns=0.83333 setup_slack_ns=0.021276 hold_slack_ns=0.007155 timed_endpoints=67696 exceptions=19 excepted_endpoints=170 max_delays_ns=0.833
   SIGNOFF PASS cardigan_seq_1200: 31 passed; not applicable: frozen, antenna, levels

Both reports give lines 99.60%, branches 98.97%, mutants 96.7% (29 of 30) and
control mutants 95.0% (19 of 20). Release 1.2 is commit 35ceedf.

Not run
-------

* The old wait was not run again in the project's simulator; the records of
  release 1.1 hold what it did there (it ran on to the bench's watchdog).
* ``make views-check-bad`` was not run again; the views did not change.
