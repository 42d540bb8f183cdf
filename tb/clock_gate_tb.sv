// Clock gates against the activity of their units, and the shadow set during coefficient accesses
`timescale 1ns/1ps

package seq_gate_watch_pkg;

  string gate_path [$];
  longint gate_edges [$];

  function automatic int enrol(string path);
    gate_path.push_back(path);
    gate_edges.push_back(0);
    return gate_path.size() - 1;
  endfunction

endpackage

// rising edges of one gated clock
module seq_gate_probe (
  input logic gclk
);

  int index = -1;

  initial begin
    index = seq_gate_watch_pkg::enrol($sformatf("%m"));
  end

  always @(posedge gclk) begin
    if (index >= 0) begin
      seq_gate_watch_pkg::gate_edges[index]++;
    end
  end

endmodule

bind seq_clock_gate seq_gate_probe u_probe (.gclk(gclk));

module clock_gate_tb;

  import seq_pkg::*;
  import seq_gate_watch_pkg::*;

  // units 0 to 7 are the adaptation lanes
  localparam int UNITS = 10;
  localparam int SEQUENCER = 8;
  localparam int REG_BANK = 9;
  localparam logic [UNITS-1:0] ALL = '1;
  localparam logic [UNITS-1:0] ADAPT = 10'h0ff;
  localparam logic [UNITS-1:0] SEQ = 10'h100;
  localparam logic [UNITS-1:0] BANK = 10'h200;
  localparam int EVERY = -1;

  // Units 10 to 25 are the coefficient banks, bank A (set 0) of lanes 0 to 7,
  // then bank B. Only the ECO copy of the design gates them, on the chip enables
  // alone, so their gates stay closed through reset and scan shift.
  localparam int COEF_BANKS = 2 * LANES;
  localparam int GATE_UNITS = UNITS + COEF_BANKS;
  localparam logic [GATE_UNITS-1:0] SET0_BANKS = GATE_UNITS'({LANES{1'b1}}) << UNITS;
  localparam logic [GATE_UNITS-1:0] SET1_BANKS = SET0_BANKS << LANES;
  localparam logic [GATE_UNITS-1:0] COEF_BANK_UNITS = SET0_BANKS | SET1_BANKS;

  // register addresses
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_FLAGS = 10'h003;
  localparam logic [9:0] A_SWAP = 10'h004;
  localparam logic [9:0] A_CLEAR = 10'h008;
  localparam logic [9:0] A_ACC_SEL = 10'h010;
  localparam logic [9:0] A_ACC_POLE = 10'h011;
  localparam logic [9:0] A_HIST = 10'h020;
  localparam logic [9:0] A_COEF = 10'h200;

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

  cardigan_seq dut (.*);

  // The register port runs at 3.1 ns, as in the swap runs of the main
  // testbench. At 10 ns no coefficient access reaches the core side before
  // the drain after a swap has ended, and the shadow-set check goes idle.
  real reg_period;
  bit running = 1'b1;
  longint core_cycles = 0;

  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  initial begin
    if (!$value$plusargs("reg_ns=%f", reg_period)) begin
      reg_period = 3.1;
    end
    #0.313;
    while (running) begin
      #(reg_period / 2.0) reg_clk = 1'b1;
      #(reg_period / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  int errors = 0;
  bit verbose;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  function automatic void fail(string msg);
    errors++;
    if (errors <= 20) begin
      $display("GATE CHECK ERROR @%0.3fns %s", $realtime, msg);
    end
  endfunction

  function automatic string unit_name(int unit);
    if (unit >= UNITS) begin
      return $sformatf("coefficient bank %s of lane %0d", (unit >= UNITS + LANES) ? "B" : "A",
                       (unit - UNITS) % LANES);
    end else if (unit == SEQUENCER) begin
      return "product sequencer";
    end else if (unit == REG_BANK) begin
      return "register bank";
    end
    return $sformatf("adaptation lane %0d", unit);
  endfunction

  // ---------------------------------------------------------------------------
  // gates and their units

  int gate_unit [$];
  bit judged_still [$];
  bit judged_busy [$];

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // the unit of a gate, from the instance that holds it
  function automatic int unit_of(string path);
    int at;
    int close;
    int lane;
    if (find(path, ".u_coef_unit.") >= 0) begin
      return SEQUENCER;
    end
    if (find(path, ".u_regs.") >= 0) begin
      return REG_BANK;
    end
    at = find(path, ".g_lane[");
    if (at < 0) begin
      return -1;
    end
    close = find(path.substr(at, path.len() - 1), "]") + at;
    lane = path.substr(at + 8, close - 1).atoi();
    if (lane < 0 || lane >= LANES) begin
      return -1;
    end
    if (find(path, ".u_adapt.") > at) begin
      return lane;
    end
    if (find(path, ".u_residue.u_bank_a_gate.") > at) begin
      return UNITS + lane;
    end
    if (find(path, ".u_residue.u_bank_b_gate.") > at) begin
      return UNITS + LANES + lane;
    end
    return -1;
  endfunction

  task automatic map_gates();
    bit [GATE_UNITS-1:0] found;
    int bank_gates;
    int bank_gates_found;
    if (!$value$plusargs("bank_gates=%d", bank_gates)) begin
      bank_gates = 0;
    end
    found = '0;
    bank_gates_found = 0;
    foreach (gate_path[g]) begin
      gate_unit.push_back(unit_of(gate_path[g]));
      judged_still.push_back(1'b0);
      judged_busy.push_back(1'b0);
      if (gate_unit[g] < 0 || gate_unit[g] >= GATE_UNITS) begin
        fail($sformatf("clock gate %s belongs to no clock-gated unit", gate_path[g]));
        gate_unit[g] = -1;
      end else begin
        found[gate_unit[g]] = 1'b1;
      end
      if (gate_unit[g] >= UNITS) begin
        bank_gates_found++;
      end
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!found[unit]) begin
        fail($sformatf("no clock gate found in the %s", unit_name(unit)));
      end
    end

    // coefficient bank gates
    if (bank_gates_found != bank_gates) begin
      fail($sformatf("%0d coefficient bank clock gates found, %0d expected", bank_gates_found, bank_gates));
    end
    if (bank_gates != 0) begin
      for (int unit = UNITS; unit < GATE_UNITS; unit++) begin
        if (!found[unit]) begin
          fail($sformatf("no clock gate found in the %s", unit_name(unit)));
        end
      end
    end
    $display("%0d clock gates", gate_path.size());
    if (verbose) begin
      foreach (gate_path[g]) begin
        $display("  %s: %s", gate_path[g], (gate_unit[g] < 0) ? "no unit" : unit_name(gate_unit[g]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // windows of gate edges between two falling edges of core_clk

  string window_name;
  longint window_edges [$];
  longint window_start;
  logic [GATE_UNITS-1:0] want_still;
  int want_edges [GATE_UNITS];
  int windows = 0;

  task automatic window_open(string name);
    @(negedge core_clk);
    window_name = name;
    window_edges = gate_edges;
    window_start = core_cycles;
    want_still = '0;
    for (int unit = 0; unit < GATE_UNITS; unit++) begin
      want_edges[unit] = 0;
    end
  endtask

  function automatic void expect_still(logic [GATE_UNITS-1:0] units);
    want_still |= units;
  endfunction

  // at least this many edges, or EVERY cycle of the window
  function automatic void expect_edges(logic [GATE_UNITS-1:0] units, int count);
    for (int unit = 0; unit < GATE_UNITS; unit++) begin
      if (units[unit]) begin
        want_edges[unit] = count;
      end
    end
  endfunction

  task automatic window_close();
    longint cycles;
    longint seen;
    longint need;
    int unit;
    string counts;
    @(negedge core_clk);
    cycles = core_cycles - window_start;
    counts = "";
    foreach (gate_path[g]) begin
      unit = gate_unit[g];
      seen = gate_edges[g] - window_edges[g];
      counts = {counts, $sformatf(" %0d", seen)};
      if (unit < 0) begin
        continue;
      end
      if (want_still[unit]) begin
        judged_still[g] = 1'b1;
        if (seen != 0) begin
          fail($sformatf("%s: %s has %0d edges in %0d cycles while the %s is idle",
                         window_name, gate_path[g], seen, cycles, unit_name(unit)));
        end
      end
      if (want_edges[unit] != 0) begin
        judged_busy[g] = 1'b1;
        need = (want_edges[unit] == EVERY) ? cycles : want_edges[unit];
        if (seen < need) begin
          fail($sformatf("%s: %s has %0d edges in %0d cycles while the %s works, expected %0d",
                         window_name, gate_path[g], seen, cycles, unit_name(unit), need));
        end
      end
    end
    windows++;
    if (verbose) begin
      $display("@%0.3fns %s: %0d cycles, edges%s", $realtime, window_name, cycles, counts);
    end
  endtask

  // ---------------------------------------------------------------------------
  // blocks, with samples of -128 to 127 so that every row is in bin 15 or 16

  bit traffic = 1'b0;
  int valid_percent = 100;
  bit repeat_half = 1'b0;
  bit half = 1'b1;

  always @(negedge core_clk) begin
    if (traffic && $urandom_range(99) < valid_percent) begin
      if (!repeat_half) begin
        half = !half;
      end
      repeat_half = 1'b0;
      in_valid = 1'b1;
      in_phase = half;
      for (int slot = 0; slot < 8; slot++) begin
        in_data[12*slot +: 12] = 12'($urandom_range(255) - 128);
      end
    end else begin
      in_valid = 1'b0;
      in_phase = 1'($urandom);
      in_data = {$urandom, $urandom, $urandom};
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // register port master

  int accesses = 0;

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
    end while (reg_ack !== 1'b1 && cycles < 5000);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for the access to %03h", address));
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

  task automatic await_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(A_STATUS, status);
      polls++;
    end while ((status & mask) !== value && polls < 500);
    if ((status & mask) !== value) begin
      fail($sformatf("STATUS %h never showed %s", status, what));
    end
  endtask

  bit shadow = 1'b1;

  task automatic swap_sets();
    write_reg(A_SWAP, {31'd0, shadow});
    await_status(32'h3, {30'd0, 1'b0, shadow}, "the swap taken");
    shadow = !shadow;
  endtask

  function automatic logic [GATE_UNITS-1:0] set_banks(bit set);
    return set ? SET1_BANKS : SET0_BANKS;
  endfunction

  // each block reads its lane's bank of the active set
  function automatic void expect_block_reads();
    expect_edges(set_banks(!shadow), EVERY);
    expect_still(set_banks(shadow));
  endfunction

  // at least one edge for each register access to the lane
  function automatic void expect_coef_accesses(int per_lane);
    expect_edges(set_banks(shadow), per_lane);
    expect_still(set_banks(!shadow));
  endfunction

  // rows of bins 15 and 16 in both halves of every lane
  task automatic load_rows();
    for (int lane = 0; lane < 8; lane++) begin
      for (int row = 15; row < 64; row += 32) begin
        write_reg(A_COEF | 10'(lane << 6) | 10'(row), 32'h0020_1000 + 32'(lane * 64 + row));
        write_reg(A_COEF | 10'(lane << 6) | 10'(row + 1), 32'h0030_0800 + 32'(lane * 64 + row));
      end
    end
  endtask

  task automatic load_history(input int scale);
    for (int phase = 0; phase < 16; phase++) begin
      write_reg(A_HIST + 10'(phase), 32'(14'h3f00 - 14'(phase * scale)));
    end
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // The shadow set must stay fixed from the launch of a coefficient or
  // history access until it is done. A core reset abandons the access.

  bit performing = 1'b0;
  bit performing_set;
  longint set_changed = -1000;
  bit last_set;
  int coef_accesses = 0;
  int near_swap = 0;

  always @(posedge dut.u_regs.clk) begin
    if (dut.u_regs.rst) begin
      performing <= 1'b0;
    end else if (dut.u_regs.launch && (dut.u_regs.is_coef || dut.u_regs.is_hist)) begin
      performing <= 1'b1;
      performing_set <= dut.u_regs.coef_bank;
      coef_accesses++;
      if (core_cycles - set_changed <= LATENCY + 8) begin
        near_swap++;
      end
    end else if (dut.u_regs.cmd_done) begin
      performing <= 1'b0;
    end
  end

  always @(negedge dut.u_regs.clk) begin
    if (!dut.u_regs.rst && dut.u_regs.coef_bank !== last_set) begin
      set_changed = core_cycles;
    end
    last_set = dut.u_regs.coef_bank;
    if (performing && !dut.u_regs.rst) begin
      assert (dut.u_regs.coef_bank === performing_set)
      else begin
        $error("shadow set changed to %b while a coefficient access to %03h was performed",
               dut.u_regs.coef_bank, dut.u_regs.cmd_addr);
        fail("shadow set changed during a coefficient access");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // run

  task automatic quiet_windows();
    traffic = 1'b0;
    wait_core(LATENCY + 10);
    window_open("idle, no blocks");
    wait_core(100);
    expect_still(ALL);
    expect_still(COEF_BANK_UNITS);
    window_close();
  endtask

  task automatic adaptation_windows();
    logic [31:0] value;

    window_open("accumulator clear");
    write_reg(A_CLEAR, 32'hff);
    expect_edges(ADAPT, 64);
    expect_edges(BANK, 1);
    expect_still(SEQ);
    expect_still(COEF_BANK_UNITS);
    window_close();

    write_reg(A_CTRL, 32'h0000_0001);
    traffic = 1'b1;
    wait_core(LATENCY + 10);
    window_open("corrected blocks, adaptation halted");
    wait_core(400);
    expect_still(ALL);
    expect_block_reads();
    window_close();

    write_reg(A_CTRL, 32'h0000_5501);
    wait_core(40);
    window_open("lanes 0, 2, 4, 6 adapting");
    wait_core(300);
    expect_edges(ADAPT & 10'h055, EVERY);
    expect_still((ADAPT & 10'h0aa) | SEQ | BANK);
    expect_block_reads();
    window_close();

    write_reg(A_CTRL, 32'h0000_aa01);
    await_status(32'h0000_ff00, 32'h0000_5500, "lanes 0, 2, 4, 6 halted");
    wait_core(40);
    window_open("lanes 1, 3, 5, 7 adapting");
    wait_core(300);
    expect_edges(ADAPT & 10'h0aa, EVERY);
    expect_still((ADAPT & 10'h055) | SEQ | BANK);
    expect_block_reads();
    window_close();

    write_reg(A_CTRL, 32'h0000_0001);
    await_status(32'h0000_ff00, 32'h0000_ff00, "every lane halted");
    wait_core(10);
    window_open("corrected blocks after the halt");
    wait_core(300);
    expect_still(ALL);
    expect_block_reads();
    window_close();

    // accumulator access of each halted lane
    for (int lane = 0; lane < 8; lane++) begin
      window_open($sformatf("ACC_SEL of lane %0d", lane));
      write_reg(A_ACC_SEL, 32'(lane * 64 + 16));
      expect_edges(ADAPT & (10'd1 << lane), 1);
      expect_edges(BANK, 1);
      expect_still((ADAPT & ~(10'd1 << lane)) | SEQ);
      expect_block_reads();
      window_close();
      window_open($sformatf("ACC_POLE after lane %0d", lane));
      read_reg(A_ACC_POLE, value);
      expect_edges(BANK, 1);
      expect_still(ADAPT | SEQ);
      expect_block_reads();
      window_close();
    end

    // a repeated half sets REPEAT_HALF in the register bank
    window_open("repeated half");
    repeat_half = 1'b1;
    wait_core(20);
    expect_edges(BANK, 1);
    expect_still(ADAPT | SEQ);
    expect_block_reads();
    window_close();
    write_reg(A_FLAGS, 32'h0000_0001);
  endtask

  // Coefficient accesses meet swaps as in the swap runs of the main testbench, right
  // after a swap, with old-set blocks in flight, and while a swap waits for
  // the sequencer. The delay sweep puts an access at every phase of the wait.
  task automatic swap_traffic();
    logic [31:0] value;

    window_open("coefficient accesses around swaps");
    for (int i = 0; i < 3; i++) begin
      swap_sets();
      write_reg(A_COEF | 10'(i << 6) | 10'd16, 32'h0011_0400 + 32'(i));
      read_reg(A_COEF | 10'(i << 6) | 10'd16, value);
      wait_core(50 + 23 * i);
    end

    write_reg(A_HIST + 10'd3, 32'h0000_3e00);
    write_reg(A_SWAP, {31'd0, shadow});
    read_reg(A_COEF | 10'(3 << 6) | 10'd15, value);
    write_reg(A_COEF | 10'(3 << 6) | 10'd15, 32'h0022_0400);
    await_status(32'h3, {30'd0, 1'b0, shadow}, "the swap after a history write");
    shadow = !shadow;

    for (int delay = 0; delay < 24; delay++) begin
      write_reg(A_HIST + 10'(delay % 16), 32'(14'h3e00 + 14'(delay)));
      write_reg(A_SWAP, {31'd0, shadow});
      wait_core(delay);
      read_reg(A_COEF | 10'((delay % 8) << 6) | 10'd16, value);
      write_reg(A_COEF | 10'((delay % 8) << 6) | 10'd48, 32'h0030_0800 + 32'(delay));
      read_reg(A_HIST + 10'(delay % 16), value);
      await_status(32'h7, {29'd0, 1'b0, 1'b0, shadow}, "the swap taken and the sequencer idle");
      shadow = !shadow;
    end

    // register port reset while a coefficient write waits, the request held
    for (int i = 0; i < 4; i++) begin
      write_reg(A_HIST + 10'(i), 32'h0000_3f00);
      write_reg(A_SWAP, {31'd0, shadow});
      fork
        write_reg(A_COEF | 10'(i << 6) | 10'd47, 32'h0021_0400);
        begin
          repeat (1 + i) @(posedge reg_clk);
          pulse_reg_reset(2);
        end
      join
      await_status(32'h3, {30'd0, 1'b0, shadow}, "the swap after a register port reset");
      shadow = !shadow;
    end
    expect_still(ADAPT);
    window_close();
  endtask

  task automatic reset_windows();
    logic [31:0] value;

    // every gate enable but the banks' holds the reset term
    traffic = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(2);
    window_open("core reset in traffic");
    wait_core(12);
    expect_edges(ALL, EVERY);
    expect_still(COEF_BANK_UNITS);
    window_close();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    shadow = 1'b1;

    // core reset at each phase of a coefficient read
    for (int offset = 0; offset < 16; offset++) begin
      fork
        read_reg(A_COEF | 10'((offset % 8) << 6) | 10'(15 + 32 * (offset % 2)), value);
        begin
          wait_core(offset);
          pulse_core_reset(2);
        end
      join
      wait_core(4);
    end

    // blocks of set 0, active since the resets
    wait_core(LATENCY + 10);
    window_open("blocks after the core resets");
    wait_core(200);
    expect_block_reads();
    window_close();
    quiet_windows();
  endtask

  // every gate but the banks' is open while scan_en is 1
  task automatic scan_windows();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    wait_core(2);
    window_open("scan shift");
    repeat (8) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    expect_edges(ALL, 8);
    expect_still(COEF_BANK_UNITS);
    window_close();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_core(8);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(8);
    quiet_windows();
  endtask

  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) begin
      limit_us = 200.0;
    end
    fork
      begin
        #(limit_us * 1000.0);
        $error("watchdog after %0.1f us", limit_us);
        $display("GATE CHECK FAIL");
        $finish;
      end
    join_none

    // both resets from power-up, every gate but the banks' open on the reset term
    wait_core(8);
    map_gates();
    window_open("core reset from power-up");
    wait_core(12);
    expect_edges(ALL, EVERY);
    expect_still(COEF_BANK_UNITS);
    window_close();
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(10);
    quiet_windows();

    // shadow set 1, then set 0 once set 1 is active
    window_open("coefficient writes");
    load_rows();
    expect_edges(BANK, 32);
    expect_still(ADAPT | SEQ);
    expect_coef_accesses(4);
    window_close();
    window_open("history writes");
    load_history(64);
    await_status(32'h4, 32'h0, "the sequencer idle");
    expect_edges(SEQ, 48);
    expect_edges(BANK, 16);
    expect_still(ADAPT);
    expect_still(COEF_BANK_UNITS);
    window_close();
    window_open("swap");
    swap_sets();
    expect_edges(BANK, 2);
    expect_still(ADAPT | SEQ);
    expect_still(COEF_BANK_UNITS);
    window_close();
    window_open("coefficient writes to set 0");
    load_rows();
    expect_edges(BANK, 32);
    expect_still(ADAPT | SEQ);
    expect_coef_accesses(4);
    window_close();
    load_history(32);
    await_status(32'h4, 32'h0, "the sequencer idle");
    quiet_windows();

    adaptation_windows();
    swap_traffic();
    reset_windows();
    scan_windows();

    // every gate seen both still and running
    foreach (gate_path[g]) begin
      if (gate_unit[g] >= 0 && !judged_still[g]) begin
        fail($sformatf("%s was never judged while its unit was idle", gate_path[g]));
      end
      if (gate_unit[g] >= 0 && !judged_busy[g]) begin
        fail($sformatf("%s was never judged while its unit worked", gate_path[g]));
      end
    end
    if (near_swap == 0) begin
      fail("no coefficient access came near a swap");
    end

    $display("%0d windows, %0d register accesses, %0d coefficient accesses, %0d of them within %0d cycles of a swap",
             windows, accesses, coef_accesses, near_swap, LATENCY + 8);
    running = 1'b0;
    if (errors == 0) begin
      $display("GATE CHECK PASS");
    end else begin
      $error("%0d errors", errors);
      $display("GATE CHECK FAIL");
    end
    $finish;
  end

endmodule
