// Cardigan-SEQ ECO 1: each coefficient bank is clocked in exactly the cycles in which
// its chip enable is high (one clk pulse for a root clock edge with ce_in high, none
// with ce_in low, and nothing in between), in function, around resets and in both
// test modes. The bench drives the top ports of cardigan_seq alone; a probe bound
// into the bank macro fakeram7_64x28 watches each bank's clk and ce_in pins.
`timescale 1ns/1ps

// what the probes of the 16 banks see, shared with the bench
package bank_gate_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_PROBES = 64;

  int      probes = 0;
  string   probe_path [MAX_PROBES];
  logic    ce_now [MAX_PROBES];         // ce_in as it is now
  logic    clk_now [MAX_PROBES];        // clk as it is now
  int      rises [MAX_PROBES];          // rising edges of clk since the last root edge
  realtime narrowest [MAX_PROBES];      // narrowest high phase of clk that ended since then

  function automatic int enrol(string path);
    int index;
    if (probes >= MAX_PROBES) begin
      return -1;
    end
    index = probes;
    probes++;
    probe_path[index] = path;
    ce_now[index] = 1'bx;
    clk_now[index] = 1'bx;
    rises[index] = 0;
    narrowest[index] = 1.0e6;
    return index;
  endfunction

endpackage

// the clock and chip enable pins of one bank macro
module bank_gate_probe (
  input logic clk,
  input logic ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  int      index = -1;
  bit      risen = 1'b0;
  realtime rose_at = 0.0;

  initial begin
    index = bank_gate_pkg::enrol($sformatf("%m"));
  end

  always @(ce_in or index) begin
    if (index >= 0) begin
      bank_gate_pkg::ce_now[index] = ce_in;
    end
  end

  always @(clk or index) begin
    if (index >= 0) begin
      bank_gate_pkg::clk_now[index] = clk;
    end
  end

  always @(posedge clk) begin
    if (index >= 0) begin
      bank_gate_pkg::rises[index]++;
      risen = 1'b1;
      rose_at = $realtime;
    end
  end

  always @(negedge clk) begin
    if (index >= 0 && risen) begin
      risen = 1'b0;
      if ($realtime - rose_at < bank_gate_pkg::narrowest[index]) begin
        bank_gate_pkg::narrowest[index] = $realtime - rose_at;
      end
    end
  end

endmodule

bind fakeram7_64x28 bank_gate_probe u_gate_probe (.clk(clk), .ce_in(ce_in));

module bank_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 30;          // interface specification, Samples
  localparam int LANES = 8;
  localparam int BANKS = 16;            // bank id: 2 * lane + set (0: bank A, 1: bank B)
  localparam logic [BANKS-1:0] ALL = '1;
  localparam logic [BANKS-1:0] SET0 = 16'h5555;
  localparam logic [BANKS-1:0] SET1 = 16'haaaa;
  localparam int MAX_ERRORS = 20;      // printed; the run stops past STOP_ERRORS
  localparam int STOP_ERRORS = 400;
  localparam real SCAN_HALF = 5.0;      // scan_clk at 10 ns

  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_SWAP = 10'h004;
  localparam logic [9:0] A_HIST = 10'h020;
  localparam logic [9:0] A_COEF = 10'h200;

  // identifier of ECO 2's metal revision, taken with +eco2=1
  localparam logic [31:0] ID_ECO2 = 32'h5345_5102;

  // ---------------------------------------------------------------------------
  // ports

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_phase = 1'b0;
  logic [95:0]  in_data = '0;
  logic         out_valid;
  logic [111:0] out_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cardigan_seq dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .in_valid  (in_valid),
    .in_phase  (in_phase),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // settings, errors and random numbers

  real core_period = 0.0;
  real core_high = 0.0;
  real core_low = 0.0;
  real reg_period = 10.0;
  real limit_us = 400.0;
  int  seed = 1;
  bit  verbose = 1'b0;
  int  eco2 = 0;
  bit  ready = 1'b0;
  bit  finished = 1'b0;

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string msg);
    errors++;
    if (errors == 1) begin
      first_error = msg;
    end
    if (errors <= MAX_ERRORS) begin
      $display("BANK GATE ERROR @%0.3fns %s", $realtime, msg);
    end
  endfunction

  // the run stops at the first error past MAX_ERRORS, or at the end
  function automatic void verdict_fail(string why);
    diagnose();
    $display("BENCH FAIL");
    if (errors == 0) begin
      $error("bank gate bench: %s", why);
    end else begin
      $error("bank gate bench: %s; %0d errors, the first: %s", why, errors, first_error);
    end
    finished = 1'b1;
    $finish;
  endfunction

  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned draw();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int below(int n);
    return int'(draw() % n);
  endfunction

  // ---------------------------------------------------------------------------
  // clocks: core_clk and reg_clk run while allowed; scan_clk is pulsed by the run.
  // Every rising edge of the clock that the tree roots select (core_clk in
  // function, scan_clk with scan_mode high) is a root edge.

  bit core_run = 1'b1;
  bit reg_run = 1'b1;

  initial begin
    wait (ready);
    while (!finished) begin
      #(core_low);
      if (core_run) begin
        root_edge(1'b0);
        core_clk = 1'b1;
        #(core_high);
        core_clk = 1'b0;
      end else begin
        #(core_high);
      end
    end
  end

  initial begin
    wait (ready);
    #0.313;
    while (!finished) begin
      #(reg_period / 2.0);
      if (reg_run) begin
        reg_clk = 1'b1;
      end
      #(reg_period / 2.0);
      reg_clk = 1'b0;
    end
  end

  task automatic scan_pulse();
    #(SCAN_HALF);
    root_edge(1'b1);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // banks: each probe's lane and set, from the instance names of the change
  // (g_lane[k].u_residue.u_bank_a.u_macro and u_bank_b.u_macro)

  int probe_bank [bank_gate_pkg::MAX_PROBES];
  int bank_probe [BANKS];

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic string bank_name(int bank);
    return $sformatf("lane %0d bank %s", bank / 2, (bank % 2) ? "B" : "A");
  endfunction

  function automatic void map_probes();
    string path;
    int at;
    int lane;
    int set;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_probe[bank] = -1;
    end
    for (int p = 0; p < bank_gate_pkg::probes; p++) begin
      path = bank_gate_pkg::probe_path[p];
      probe_bank[p] = -1;
      at = find(path, "g_lane[");
      lane = -1;
      if (at >= 0) begin
        lane = 0;
        for (int i = at + 7; i < path.len() && path[i] >= "0" && path[i] <= "9"; i++) begin
          lane = lane * 10 + (path[i] - "0");
        end
      end
      set = (find(path, "u_bank_a") >= 0) ? 0 : (find(path, "u_bank_b") >= 0) ? 1 : -1;
      if (lane < 0 || lane >= LANES || set < 0) begin
        fail($sformatf("the bank macro %s is no coefficient bank of a lane", path));
      end else if (bank_probe[2 * lane + set] >= 0) begin
        fail($sformatf("%s and %s are both %s", bank_gate_pkg::probe_path[bank_probe[2 * lane + set]],
                       path, bank_name(2 * lane + set)));
      end else begin
        probe_bank[p] = 2 * lane + set;
        bank_probe[2 * lane + set] = p;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_probe[bank] < 0) begin
        fail($sformatf("no fakeram7_64x28 found for %s", bank_name(bank)));
      end
    end
    $display("%0d bank macros probed", bank_gate_pkg::probes);
  endfunction

  // ---------------------------------------------------------------------------
  // The judgement. At each root edge, before the edge, every bank's ce_in is
  // taken; just before the next root edge (or at the end of the run) the bank
  // must have had exactly one clk pulse if it was high and none if it was low,
  // every pulse at least half as wide as the root's high phase, and clk low.

  typedef enum int {MODE_FUNC, MODE_SHIFT, MODE_CAPTURE} mode_t;

  bit      judging = 1'b0;
  bit      window_set = 1'b0;
  logic    taken_ce [BANKS];
  mode_t   window_mode = MODE_FUNC;
  real     window_high = 0.0;
  longint  window_edge = 0;
  longint  root_edges = 0;
  longint  judged = 0;
  longint  pulses [BANKS];
  longint  clocked [3][BANKS];          // cycles judged with ce_in high, by mode
  longint  idle [3][BANKS];             // cycles judged with ce_in low, by mode
  longint  mode_edges [3];

  // For the diagnosis of a failing run: in how many judged cycles a bank's pulse
  // count would have fitted its own ce_in, its ce_in of the edge before, the ce_in
  // of the lane's other bank, a pulse in every cycle, no pulse at all.
  localparam int FITS = 5;
  logic    earlier_ce [BANKS];
  int      bank_errors [BANKS];
  longint  fit_cycles [BANKS];
  longint  fit [BANKS][FITS];

  function automatic string mode_name(mode_t mode);
    case (mode)
      MODE_SHIFT: return "shift";
      MODE_CAPTURE: return "capture";
      default: return "function";
    endcase
  endfunction

  function automatic void judge();
    int p;
    int n;
    int errors_before;
    if (!window_set) begin
      return;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      p = bank_probe[bank];
      if (p < 0) begin
        continue;
      end
      n = bank_gate_pkg::rises[p];
      pulses[bank] += n;
      if (!judging) begin
        continue;
      end
      errors_before = errors;
      fit_cycles[bank]++;
      fit[bank][0] += (n == int'(taken_ce[bank] === 1'b1));
      fit[bank][1] += (n == int'(earlier_ce[bank] === 1'b1));
      fit[bank][2] += (n == int'(taken_ce[bank ^ 1] === 1'b1));
      fit[bank][3] += (n == 1);
      fit[bank][4] += (n == 0);
      if (taken_ce[bank] === 1'b1) begin
        if (n != 1) begin
          fail($sformatf("%s: %0d clk pulse(s) for the %s cycle of root edge %0d, whose ce_in was high (1 expected)",
                         bank_name(bank), n, mode_name(window_mode), window_edge));
        end
        clocked[window_mode][bank]++;
      end else if (taken_ce[bank] === 1'b0) begin
        if (n != 0) begin
          fail($sformatf("%s: %0d clk pulse(s) for the %s cycle of root edge %0d, whose ce_in was low (none expected)",
                         bank_name(bank), n, mode_name(window_mode), window_edge));
        end
        idle[window_mode][bank]++;
      end else begin
        fail($sformatf("%s: ce_in is %b at root edge %0d", bank_name(bank), taken_ce[bank], window_edge));
      end
      if (n > 0 && bank_gate_pkg::narrowest[p] < 0.5 * window_high) begin
        fail($sformatf("%s: a clk pulse of %0.3f ns after root edge %0d, whose high phase is %0.3f ns (glitch)",
                       bank_name(bank), bank_gate_pkg::narrowest[p], window_edge, window_high));
      end
      if (bank_gate_pkg::clk_now[p] !== 1'b0) begin
        fail($sformatf("%s: clk is %b at the end of the cycle of root edge %0d", bank_name(bank),
                       bank_gate_pkg::clk_now[p], window_edge));
      end
      if (window_mode == MODE_SHIFT && taken_ce[bank] !== 1'b0) begin
        fail($sformatf("%s: ce_in is %b in shift (root edge %0d); scan_en must block the chip enables",
                       bank_name(bank), taken_ce[bank], window_edge));
      end
      bank_errors[bank] += errors - errors_before;
    end
    if (judging) begin
      judged++;
      mode_edges[window_mode]++;
    end
    if (errors > STOP_ERRORS) begin
      verdict_fail("too many errors");
    end
  endfunction

  // called by the clock that the roots select, just before its rising edge
  function automatic void root_edge(bit from_scan);
    int p;
    judge();
    if (from_scan != scan_mode) begin
      fail($sformatf("bench: a %s edge while scan_mode is %b", from_scan ? "scan_clk" : "core_clk", scan_mode));
    end
    root_edges++;
    window_edge = root_edges;
    window_mode = !scan_mode ? MODE_FUNC : scan_en ? MODE_SHIFT : MODE_CAPTURE;
    window_high = from_scan ? SCAN_HALF : core_high;
    for (int bank = 0; bank < BANKS; bank++) begin
      p = bank_probe[bank];
      earlier_ce[bank] = taken_ce[bank];
      taken_ce[bank] = (p < 0) ? 1'bx : bank_gate_pkg::ce_now[p];
    end
    for (p = 0; p < bank_gate_pkg::probes; p++) begin
      bank_gate_pkg::rises[p] = 0;
      bank_gate_pkg::narrowest[p] = 1.0e6;
    end
    window_set = 1'b1;
  endfunction

  // what each failing bank's clk followed instead of its ce_in, over the cycles judged
  function automatic void diagnose();
    string fit_name [FITS];
    int best;
    fit_name[0] = "its own ce_in";
    fit_name[1] = "its own ce_in one cycle late";
    fit_name[2] = "";
    fit_name[3] = "a pulse in every cycle";
    fit_name[4] = "no pulse at all";
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_errors[bank] == 0 || fit_cycles[bank] == 0) begin
        continue;
      end
      fit_name[2] = $sformatf("the ce_in of %s", bank_name(bank ^ 1));
      best = 0;
      for (int f = 1; f < FITS; f++) begin
        if (fit[bank][f] > fit[bank][best]) begin
          best = f;
        end
      end
      $display("BANK GATE DIAGNOSIS %s: %0d errors; over %0d cycles its clk fits %s in %0d, best fit: %s (%0d)",
               bank_name(bank), bank_errors[bank], fit_cycles[bank], fit_name[0], fit[bank][0], fit_name[best],
               fit[bank][best]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Windows of the run with what the specification says of them: no bank works
  // with no block and no register access; in corrected blocks in every cycle
  // each block reads its row from its set's bank, and nothing else touches the
  // banks; a coefficient access reaches its lane's shadow bank.

  string  win_name = "";
  longint win_judged = 0;
  longint win_pulses [BANKS];
  int     windows = 0;

  task automatic window_open(string name);
    @(negedge core_clk);
    win_name = name;
    win_judged = judged;
    win_pulses = pulses;
  endtask

  // idle: no pulse; every: a pulse in every cycle; at_least: that many pulses
  task automatic window_close(logic [BANKS-1:0] idle_banks, logic [BANKS-1:0] every_banks,
                              logic [BANKS-1:0] busy_banks = '0, int at_least = 1);
    longint cycles;
    longint seen;
    @(negedge core_clk);
    cycles = judged - win_judged;
    for (int bank = 0; bank < BANKS; bank++) begin
      seen = pulses[bank] - win_pulses[bank];
      if (idle_banks[bank] && seen != 0) begin
        fail($sformatf("%s: %s clocked %0d times in %0d cycles, expected idle", win_name, bank_name(bank), seen, cycles));
      end
      if (every_banks[bank] && seen != cycles) begin
        fail($sformatf("%s: %s clocked %0d times in %0d cycles, expected every cycle", win_name, bank_name(bank),
                       seen, cycles));
      end
      if (busy_banks[bank] && seen < at_least) begin
        fail($sformatf("%s: %s clocked %0d times in %0d cycles, expected at least %0d", win_name, bank_name(bank),
                       seen, cycles, at_least));
      end
    end
    windows++;
    if (verbose) begin
      $display("@%0.3fns window '%s': %0d cycles", $realtime, win_name, cycles);
    end
  endtask

  // ---------------------------------------------------------------------------
  // blocks: valid in a share of the cycles, alternating halves, any samples

  int traffic = 0;                      // percent of valid cycles
  bit half = 1'b1;
  longint blocks = 0;

  always @(negedge core_clk) begin
    if (traffic > 0 && below(100) < traffic) begin
      half = !half;
      in_valid = 1'b1;
      in_phase = half;
      blocks++;
    end else begin
      in_valid = 1'b0;
      in_phase = 1'(draw());
    end
    in_data = {draw(), draw(), draw()};
  end

  // ---------------------------------------------------------------------------
  // register port master and the shadow set's rows as written

  int accesses = 0;
  bit shadow = 1'b1;                    // the set that the register port reaches
  logic [27:0] row_value [2][LANES][64];
  bit          row_known [2][LANES][64];
  int readbacks = 0;

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 3000);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for the %s of %03h", write ? "write" : "read", address));
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    accesses++;
  endtask

  task automatic write_reg(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [9:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  function automatic logic [9:0] coef_address(int lane, int row);
    return A_COEF | 10'(lane << 6) | 10'(row);
  endfunction

  task automatic coef_write(int lane, int row, logic [27:0] value);
    write_reg(coef_address(lane, row), {4'h0, value});
    row_value[shadow][lane][row] = value;
    row_known[shadow][lane][row] = 1'b1;
  endtask

  task automatic coef_read(int lane, int row);
    logic [31:0] value;
    read_reg(coef_address(lane, row), value);
    if (row_known[shadow][lane][row]) begin
      readbacks++;
      if (value[27:0] !== row_value[shadow][lane][row]) begin
        fail($sformatf("COEF[%0d][%0d] of set %0d reads %h, written %h", lane, row, shadow, value[27:0],
                       row_value[shadow][lane][row]));
      end
    end
  endtask

  // a row whose last write met a reset may be in either set
  function automatic void forget(int lane, int row);
    row_known[0][lane][row] = 1'b0;
    row_known[1][lane][row] = 1'b0;
  endfunction

  task automatic swap_to(bit set);
    logic [31:0] status;
    int polls;
    write_reg(A_SWAP, {31'd0, set});
    shadow = !set;
    polls = 0;
    do begin
      read_reg(A_STATUS, status);
      polls++;
    end while (status[1:0] !== {1'b0, set} && polls < 200);
    if (status[1:0] !== {1'b0, set}) begin
      fail($sformatf("STATUS %h never showed set %0d active", status, set));
    end
  endtask

  task automatic pulse_core_reset(real offset_ns, int cycles);
    @(negedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b0;
    wait_core(cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    shadow = 1'b1;
  endtask

  task automatic pulse_reg_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Resets beside an access of the run: armed by the run, each waits its delay
  // (core_clk or reg_clk cycles) and pulses its reset while the run goes on.
  bit  core_reset_armed = 1'b0;
  int  core_reset_delay = 0;
  real core_reset_offset = 0.0;
  int  core_reset_cycles = 2;
  bit  reg_reset_armed = 1'b0;
  int  reg_reset_delay = 0;
  int  reg_reset_cycles = 2;

  task automatic core_reset_beside(int delay, real offset_ns, int cycles);
    core_reset_delay = delay;
    core_reset_offset = offset_ns;
    core_reset_cycles = cycles;
    core_reset_armed = 1'b1;
  endtask

  task automatic reg_reset_beside(int delay, int cycles);
    reg_reset_delay = delay;
    reg_reset_cycles = cycles;
    reg_reset_armed = 1'b1;
  endtask

  initial begin
    forever begin
      wait (core_reset_armed);
      wait_core(core_reset_delay);
      pulse_core_reset(core_reset_offset, core_reset_cycles);
      core_reset_armed = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (reg_reset_armed);
      repeat (reg_reset_delay) @(posedge reg_clk);
      pulse_reg_reset(reg_reset_cycles);
      reg_reset_armed = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // parts of the run

  // blocks reach the banks a few cycles after the ports (input stage, bank address)
  localparam int DRAIN = 10;

  task automatic quiet(string name);
    traffic = 0;
    wait_core(DRAIN);
    window_open(name);
    wait_core(40);
    window_close(ALL, '0);
  endtask

  // rows of one lane's shadow set that a fill writes
  function automatic int fill_row(int lane, int i);
    return (lane * 9 + i * 21 + 5) % 64;
  endfunction

  task automatic fill(string name, int rows);
    logic [BANKS-1:0] target;
    target = shadow ? SET1 : SET0;
    window_open(name);
    for (int i = 0; i < rows; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        coef_write(lane, fill_row(lane, i), 28'(draw()));
      end
    end
    window_close('0, '0, target, rows);
    window_open({name, ", read back"});
    for (int lane = 0; lane < LANES; lane++) begin
      coef_read(lane, fill_row(lane, rows - 1 - (lane % rows)));
    end
    window_close('0, '0, target, 1);
  endtask

  // Blocks in every cycle and no register access: the shadow set's banks idle, and
  // with correction on (CTRL.CORR_EN written 1 before) the active set's banks read
  // in every cycle, one row for each block.
  task automatic sustained(string name, int cycles, bit corrected);
    logic [BANKS-1:0] active;
    active = shadow ? SET0 : SET1;
    traffic = 100;
    wait_core(DRAIN);
    window_open(name);
    wait_core(cycles);
    window_close(~active, corrected ? active : '0);
  endtask

  // register reads and writes of the shadow banks amid blocks, the accesses at
  // random rows, and the first ones right after a swap command
  task automatic shadow_accesses(int count);
    int lane;
    int row;
    for (int i = 0; i < count; i++) begin
      lane = below(LANES);
      row = below(64);
      if (below(3) == 0 || !row_known[shadow][lane][row]) begin
        coef_write(lane, row, 28'(draw()));
      end else begin
        coef_read(lane, row);
      end
    end
  endtask

  task automatic reg_resets();
    // alone with no access, no block
    traffic = 0;
    wait_core(DRAIN);
    window_open("register port reset, idle");
    pulse_reg_reset(3);
    wait_core(20);
    window_close(ALL, '0);
    // a coefficient write held across the reset, amid blocks
    traffic = 60;
    for (int i = 0; i < 4; i++) begin
      reg_reset_beside(1 + i, 2);
      coef_write(i, 40 + i, 28'(draw()));
      wait (!reg_reset_armed);
      coef_read(i, 40 + i);
    end
  endtask

  task automatic core_resets();
    logic [31:0] value;
    // alone, with no access and no block
    traffic = 0;
    wait_core(4);
    pulse_core_reset(0.1, 6);
    quiet("after a core reset alone");
    // in blocks of every cycle, a coefficient read waiting through it and
    // blocks in the first cycles after it
    traffic = 100;
    wait_core(20);
    window_open("a core reset in blocks, a coefficient read waiting through it");
    core_reset_beside(0, 0.27, 30);
    wait_core(2);
    coef_read(3, fill_row(3, 0));
    wait (!core_reset_armed);
    window_close('0, '0, 16'h0080);
    wait_core(20);
    // at each phase of a coefficient write, the write abandoned and done again
    for (int offset = 0; offset < 12; offset++) begin
      core_reset_beside(offset, 0.05 * (offset % 7), 2);
      coef_write(offset % LANES, 50 + offset % 8, 28'(draw()));
      wait (!core_reset_armed);
      coef_read(offset % LANES, 50 + offset % 8);
    end
  endtask

  // One test with scan_mode high: core_clk and reg_clk held low, shift, a capture,
  // shift, a capture, then out of the test from shift or from capture, and both
  // resets. Blocks stay valid at the ports, so that capture reads a bank.
  task automatic scan_test(bit leave_from_capture);
    traffic = 100;
    wait_core(4);
    @(negedge core_clk);
    core_run = 1'b0;
    @(negedge reg_clk);
    reg_run = 1'b0;
    #(core_period + reg_period);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_HALF);
    repeat (6) scan_pulse();
    for (int capture = 0; capture < 2; capture++) begin
      #(SCAN_HALF / 2.0);
      scan_en = 1'b0;
      scan_pulse();
      if (capture == 1 && leave_from_capture) begin
        break;
      end
      #(SCAN_HALF / 2.0);
      scan_en = 1'b1;
      repeat (4) scan_pulse();
    end
    #(SCAN_HALF);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #(SCAN_HALF);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_run = 1'b1;
    reg_run = 1'b1;
    wait_core(6);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    shadow = 1'b1;
    wait_core(10);
  endtask

  // ---------------------------------------------------------------------------
  // run

  // watchdog, from the settings on
  bit watchdog_armed = 1'b0;

  initial begin
    wait (watchdog_armed);
    #(limit_us * 1000.0);
    if (!finished) begin
      verdict_fail($sformatf("watchdog: the run did not end within %0.1f us", limit_us));
    end
  end

  initial begin
    string missing;
    logic [31:0] value;

    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      verdict_fail("no +period_ns=<core_clk period> given, or not positive");
      wait (1'b0);
    end
    void'($value$plusargs("reg_ns=%f", reg_period));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("eco2=%d", eco2)) begin
      eco2 = 0;
    end
    watchdog_armed = 1'b1;
    rng = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0dcd);
    for (int i = 0; i < 8; i++) begin
      void'(draw());
    end
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = $floor((core_period - core_high) * 1000.0 + 0.5) / 1000.0;
    $display("core_clk %0.6f ns (high %0.3f, low %0.3f), reg_clk %0.3f ns, seed %0d", core_period, core_high,
             core_low, reg_period, seed);
    if (eco2 != 0) begin
      $display("ECO 2 level: ID %h expected", ID_ECO2);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      pulses[bank] = 0;
      taken_ce[bank] = 1'bx;
      earlier_ce[bank] = 1'bx;
      bank_errors[bank] = 0;
      fit_cycles[bank] = 0;
      for (int f = 0; f < FITS; f++) begin
        fit[bank][f] = 0;
      end
      for (int mode = 0; mode < 3; mode++) begin
        clocked[mode][bank] = 0;
        idle[mode][bank] = 0;
      end
    end
    for (int mode = 0; mode < 3; mode++) begin
      mode_edges[mode] = 0;
    end
    for (int set = 0; set < 2; set++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int row = 0; row < 64; row++) begin
          row_known[set][lane][row] = 1'b0;
          row_value[set][lane][row] = '0;
        end
      end
    end

    #0.2;
    map_probes();
    ready = 1'b1;

    // power-up in both resets; judged from the fourth edge, once the reset has acted
    // (the core reset rises on the first edge and the registers clear on the second)
    wait_core(4);
    judging = 1'b1;
    wait_core(8);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(10);
    read_reg(A_ID, value);
    if (eco2 != 0) begin
      if (value !== ID_ECO2) begin
        fail($sformatf("ID reads %h, ECO 2 expects %h", value, ID_ECO2));
      end
    end else
    if (value !== 32'h5345_5101) begin
      fail($sformatf("ID reads %h", value));
    end
    quiet("idle after power-up");

    // set 1 filled amid blocks of set 0, then set 0 after a swap
    traffic = 70;
    fill("fill of set 1 amid blocks", 3);
    swap_to(1'b1);
    traffic = 50;
    fill("fill of set 0 amid blocks, right after the swap", 2);
    quiet("idle after the fills");

    // blocks in every cycle, corrected and not
    write_reg(A_CTRL, 32'h0000_0001);
    sustained("corrected blocks of set 1 in every cycle", 150, 1'b1);
    traffic = 35;
    shadow_accesses(12);
    swap_to(1'b0);
    write_reg(A_COEF | 10'd0, 32'h0123_4567);
    forget(0, 0);
    sustained("corrected blocks of set 0 in every cycle", 120, 1'b1);
    write_reg(A_CTRL, 32'h0000_0000);
    sustained("uncorrected blocks of set 0 in every cycle", 60, 1'b0);
    traffic = 80;
    shadow_accesses(16);
    quiet("idle after the shadow accesses");

    // a history write and a swap with blocks of both sets in flight
    traffic = 90;
    write_reg(A_HIST + 10'd5, 32'h0000_2000);
    swap_to(1'b1);
    shadow_accesses(6);
    swap_to(1'b0);
    shadow_accesses(6);

    // resets of each domain alone, and in blocks
    reg_resets();
    core_resets();
    traffic = 60;
    fill("fill of set 1 after the resets", 1);
    quiet("idle after the resets");

    // the test modes, with set 0 and then set 1 active
    scan_test(1'b0);
    traffic = 70;
    swap_to(1'b1);
    fill("fill of set 0 before the second test", 1);
    scan_test(1'b1);
    traffic = 70;
    fill("fill of set 1 after the tests", 1);
    sustained("uncorrected blocks of set 0 after the tests", 40, 1'b0);
    quiet("idle at the end");

    // the last cycle judged, then the verdict
    core_run = 1'b0;
    reg_run = 1'b0;
    #(2.0 * (core_period + reg_period));
    judge();
    window_set = 1'b0;

    missing = "";
    for (int bank = 0; bank < BANKS; bank++) begin
      if (clocked[MODE_FUNC][bank] == 0 || idle[MODE_FUNC][bank] == 0) begin
        fail($sformatf("%s was not seen both clocked (%0d cycles) and idle (%0d cycles) in function",
                       bank_name(bank), clocked[MODE_FUNC][bank], idle[MODE_FUNC][bank]));
      end
      if (clocked[MODE_CAPTURE][bank] == 0 || idle[MODE_CAPTURE][bank] == 0) begin
        fail($sformatf("%s was not seen both clocked (%0d) and idle (%0d) at a capture edge",
                       bank_name(bank), clocked[MODE_CAPTURE][bank], idle[MODE_CAPTURE][bank]));
      end
    end
    if (mode_edges[MODE_SHIFT] == 0) begin
      fail("no shift edge judged");
    end
    if (readbacks < 20) begin
      fail($sformatf("only %0d coefficient rows read back", readbacks));
    end

    $display("bank    function clocked/idle   capture clocked/idle   shift idle   pulses");
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("%s %8d %8d %10d %6d %12d %8d", bank_name(bank), clocked[MODE_FUNC][bank], idle[MODE_FUNC][bank],
               clocked[MODE_CAPTURE][bank], idle[MODE_CAPTURE][bank], idle[MODE_SHIFT][bank], pulses[bank]);
    end
    $display("%0d root edges judged (%0d function, %0d shift, %0d capture), %0d windows, %0d blocks, %0d register accesses, %0d rows read back",
             judged, mode_edges[MODE_FUNC], mode_edges[MODE_SHIFT], mode_edges[MODE_CAPTURE], windows, blocks,
             accesses, readbacks);
    if (errors != 0) begin
      verdict_fail("banks clocked otherwise than their chip enables");
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
