// Cardigan-SEQ top-level testbench: one run per +test, checked against seq_model_pkg
module cardigan_seq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seq_pkg::*;
  import seq_model_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int QUIET_CYCLES = LATENCY + 10;

  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_FLAGS = 10'h003;
  localparam logic [9:0] A_SWAP = 10'h004;
  localparam logic [9:0] A_BLOCK_COUNT = 10'h005;
  localparam logic [9:0] A_SWAP_BLOCK = 10'h006;
  localparam logic [9:0] A_CLEAR = 10'h008;
  localparam logic [9:0] A_ACC_SEL = 10'h010;
  localparam logic [9:0] A_ACC_POLE = 10'h011;
  localparam logic [9:0] A_ACC_GAIN = 10'h012;
  localparam logic [9:0] A_ACC_COUNT = 10'h013;
  localparam logic [9:0] A_HIST = 10'h020;
  localparam logic [9:0] A_COEF = 10'h200;

  // ID by level: the released value, and ECO 2's metal revision 0x02
  localparam logic [31:0] ID_RELEASE = 32'h5345_5101;
  localparam logic [31:0] ID_ECO2 = 32'h5345_5102;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         in_valid;
  logic         in_phase;
  logic [95:0]  in_data;
  logic         out_valid;
  logic [111:0] out_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  // run settings
  string test_name;
  int seed;
  real core_period;
  real core_cycle;
  real reg_period;
  real limit_us;
  int run_cycles;
  int verbose;
  int eco2;

  seq_model model;
  seq_random stim_rng;
  seq_random test_rng;

  int errors;
  bit started;
  bit running = 1;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR @%0.3fns %s", $realtime, msg);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  function automatic void note(string msg);
    $display("@%0.3fns %s", $realtime, msg);
  endfunction

  // clocks
  initial begin
    real high;
    real low;
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941176;
    end
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low = $floor((core_period - high) * 1000.0 + 0.5) / 1000.0;
    core_cycle = high + low;
    while (running) begin
      #(low) core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    if (!$value$plusargs("reg_ns=%f", reg_period)) begin
      reg_period = 10.0;
    end
    #0.313;
    while (running) begin
      #(reg_period / 2.0) reg_clk = 1;
      #(reg_period / 2.0) reg_clk = 0;
    end
  end

  // reset synchronizers as the bench sees them
  logic [1:0] core_sync;
  logic [1:0] reg_sync;
  bit core_rst_at_edge;
  bit reg_rst_at_edge;
  longint core_edge;
  longint last_seen;
  longint reg_edge;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_sync <= 2'b00;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
    end
  end

  always @(posedge core_clk) begin
    core_rst_at_edge <= !core_sync[1];
    core_edge <= core_edge + 1;
  end

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_sync <= 2'b00;
    end else begin
      reg_sync <= {reg_sync[0], 1'b1};
    end
  end

  always @(posedge reg_clk) begin
    reg_rst_at_edge <= !reg_sync[1];
    reg_edge <= reg_edge + 1;
  end

  // ---------------------------------------------------------------------------
  // scoreboard

  typedef enum logic [2:0] {
    EV_BLOCK,
    EV_RESET,
    EV_COEF,
    EV_HIST,
    EV_CLEAR,
    EV_FLAGS
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    int          epoch;
    longint      at;
    longint      index;
    bit          valid;
    bit          half;
    logic [95:0] data;
    bit          corr;
    logic [7:0]  run;
    logic [7:0]  maybe;
    bit          killed;
    bit          set;
    int          lane;
    int          row;
    logic [31:0] value;
  } event_t;

  typedef struct {
    longint       at;
    bit           valid;
    logic [111:0] data;
    logic [7:0]   lanes;
    logic [47:0]  rows;
    bit           half;
    bit           tag;
    longint       index;
  } expect_t;

  typedef struct {
    longint       at;
    bit           valid;
    logic [111:0] data;
    bit           partial;
  } observe_t;

  typedef struct {
    int     epoch;
    longint from;
    bit     tag;
  } tag_change_t;

  event_t events [$];
  expect_t expected [$];
  observe_t observed [$];
  tag_change_t tag_changes [$];

  int epoch;
  bit cur_tag;
  int cur_epoch;
  bit swap_open;
  longint swap_open_from;
  int unknown_seen;

  // block attributes as the bench has set them
  bit blk_corr;
  logic [7:0] blk_run;
  logic [7:0] run_maybe;

  // input side
  bit core_in_reset;
  bit core_checking;
  int core_reset_edges;
  longint first_taken;
  longint gidx;
  longint index_base;
  bit drv_valid;
  bit drv_half;
  logic [95:0] drv_data;
  longint compared;
  longint compared_valid;
  longint shown_from;
  longint shown_to;

  // figure window
  bit window_on;
  longint window_cycles;
  longint window_valid;

  // blocks whose outputs a directed test checks itself
  longint watch_from;
  longint watch_to;
  logic [111:0] watch_expected [longint];
  logic [111:0] watch_observed [longint];
  int watch_checked;

  function automatic event_t blank_event(event_kind_t kind);
    event_t ev;
    ev.kind = kind;
    ev.epoch = 0;
    ev.at = 0;
    ev.index = 0;
    ev.valid = 0;
    ev.half = 0;
    ev.data = '0;
    ev.corr = 0;
    ev.run = '0;
    ev.maybe = '0;
    ev.killed = 0;
    ev.set = 0;
    ev.lane = 0;
    ev.row = 0;
    ev.value = '0;
    return ev;
  endfunction

  function automatic void push_event(event_kind_t kind, bit set, int lane, int row, logic [31:0] value);
    event_t ev;
    ev = blank_event(kind);
    ev.epoch = epoch;
    ev.at = core_edge;
    ev.set = set;
    ev.lane = lane;
    ev.row = row;
    ev.value = value;
    events.push_back(ev);
  endfunction

  function automatic void run_block(event_t ev);
    bit ov;
    logic [111:0] od;
    logic [47:0] rows;
    logic [7:0] lanes;
    expect_t ex;
    for (int k = 0; k < 8; k++) begin
      rows[6 * k +: 6] = 6'(model.row_of(k, ev.half));
    end
    lanes = (ev.valid && ev.corr) ? ev.run : 8'h00;
    model.step(ev.valid, ev.half, ev.data, ev.corr, cur_tag, ev.run, ov, od);
    if (model.unknown_rows_read != unknown_seen) begin
      unknown_seen = model.unknown_rows_read;
      fail($sformatf("bench: block at edge %0d reads a coefficient row that was never written", ev.at));
    end
    if (ev.killed) begin
      for (int k = 0; k < 8; k++) begin
        if (lanes[k]) begin
          model.forget_row(k, rows[6 * k +: 6]);
        end
      end
      return;
    end
    for (int k = 0; k < 8; k++) begin
      if (ev.valid && ev.corr && ev.maybe[k]) begin
        model.forget_row(k, rows[6 * k +: 6]);
      end
    end
    ex.at = ev.at + LATENCY;
    ex.valid = ov;
    ex.data = od;
    ex.lanes = lanes;
    ex.rows = rows;
    ex.half = ev.half;
    ex.tag = cur_tag;
    ex.index = ev.index;
    expected.push_back(ex);
  endfunction

  // Steps the model as far as the set tags are known.
  function automatic void process_events();
    while (events.size() > 0) begin
      event_t ev;
      ev = events[0];
      if (ev.kind == EV_BLOCK && ev.valid && ev.corr) begin
        while (tag_changes.size() > 0 &&
               (tag_changes[0].epoch < ev.epoch ||
                (tag_changes[0].epoch == ev.epoch && tag_changes[0].from <= ev.index))) begin
          if (tag_changes[0].epoch == ev.epoch) begin
            cur_tag = tag_changes[0].tag;
          end
          void'(tag_changes.pop_front());
        end
        if (swap_open && ev.epoch == epoch && ev.index >= swap_open_from && !ev.killed) begin
          return;
        end
      end
      void'(events.pop_front());
      case (ev.kind)
        EV_BLOCK: run_block(ev);
        EV_RESET: begin
          model.core_reset();
          cur_tag = 0;
          cur_epoch = ev.epoch;
          while (tag_changes.size() > 0 && tag_changes[0].epoch < ev.epoch) begin
            void'(tag_changes.pop_front());
          end
        end
        EV_COEF: model.write_coef(ev.set, ev.lane, ev.row, ev.value[27:0]);
        EV_HIST: model.write_hist(ev.set, ev.lane, ev.value[13:0]);
        EV_CLEAR: model.clear_lanes(ev.value[7:0]);
        EV_FLAGS: model.clear_flags(ev.value);
        default: ;
      endcase
    end
  endfunction

  function automatic string slot_diff(logic [111:0] exp_data, logic [111:0] got_data);
    string s;
    s = "";
    for (int k = 0; k < 8; k++) begin
      if (exp_data[14 * k +: 14] != got_data[14 * k +: 14]) begin
        s = {s, $sformatf(" y%0d exp %0d got %0d", k, $signed(exp_data[14 * k +: 14]), $signed(got_data[14 * k +: 14]))};
      end
    end
    return s;
  endfunction

  function automatic void compare_outputs();
    while (expected.size() > 0 && observed.size() > 0) begin
      expect_t ex;
      observe_t ob;
      ex = expected.pop_front();
      ob = observed.pop_front();
      compared++;
      if (ex.at != ob.at) begin
        fail($sformatf("bench: output alignment, expected edge %0d observed edge %0d", ex.at, ob.at));
        continue;
      end
      if (ex.valid) begin
        compared_valid++;
      end
      // core_rst_n fell after this edge; outputs may already be forced low
      if (ob.partial && !ob.valid && ob.data == '0) begin
        continue;
      end
      if (ex.valid && ex.index >= watch_from && ex.index < watch_to) begin
        watch_expected[ex.index] = ex.data;
        watch_observed[ex.index] = ob.data;
      end
      if (ex.valid && ex.index >= shown_from && ex.index < shown_to) begin
        note($sformatf("block %0d: y7 = Y[b] = %0d observed, %0d expected", ex.index,
                       $signed(ob.data[111:98]), $signed(ex.data[111:98])));
      end
      if (ex.valid != ob.valid) begin
        fail($sformatf("out_valid at edge %0d: expected %0b got %0b (block %0d, half %0b, tag %0b)",
                       ob.at, ex.valid, ob.valid, ex.index, ex.half, ex.tag));
      end else if (ex.data != ob.data) begin
        fail($sformatf("out_data at edge %0d (%s, block %0d, half %0b, tag %0b):%s",
                       ob.at, ex.valid ? "valid" : "hold", ex.index, ex.half, ex.tag,
                       slot_diff(ex.data, ob.data)));
      end
    end
  endfunction

  // in-flight blocks are lost at a core reset
  function automatic void core_reset_seen(longint e);
    for (int i = 0; i < events.size(); i++) begin
      if (events[i].kind == EV_BLOCK && events[i].at + LATENCY >= e) begin
        events[i].killed = 1;
      end
    end
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].at >= e) begin
        for (int k = 0; k < 8; k++) begin
          if (expected[i].lanes[k]) begin
            model.forget_row(k, expected[i].rows[6 * k +: 6]);
          end
        end
        expected.delete(i);
      end
    end
    if (swap_open) begin
      fail("bench: core reset while a swap is unresolved");
      swap_open = 0;
    end
    epoch++;
    push_event(EV_RESET, 0, 0, 0, '0);
    registers_reset();
  endfunction

  // ---------------------------------------------------------------------------
  // stimulus

  typedef enum logic [2:0] {
    DATA_UNIFORM,
    DATA_BINS,
    DATA_SINE,
    DATA_CLIP,
    DATA_CONST
  } data_mode_t;

  typedef struct packed {
    logic        valid;
    logic        half;
    logic [95:0] data;
  } stim_t;

  stim_t stim_q [$];
  bit quiet;
  bit stream_on;
  int valid_pct;
  int repeat_pct;
  data_mode_t data_mode;
  int bin_lo;
  int bin_hi;
  real sine_amp;
  real sine_step;
  int noise;
  logic [95:0] const_data;
  bit gen_half;
  longint sine_n;

  function automatic logic [11:0] bin_sample(int b);
    return 12'((b - 16) * 128 + int'(stim_rng.range(0, 127)));
  endfunction

  function automatic logic [95:0] make_data();
    logic [95:0] d;
    for (int k = 0; k < 8; k++) begin
      case (data_mode)
        DATA_BINS: d[12 * k +: 12] = bin_sample(int'(stim_rng.range(bin_lo, bin_hi)));
        DATA_SINE: begin
          real v;
          v = sine_amp * $sin(sine_step * real'(sine_n)) + real'(stim_rng.range(-noise, noise));
          if (v > 2047.0) begin
            v = 2047.0;
          end
          if (v < -2048.0) begin
            v = -2048.0;
          end
          d[12 * k +: 12] = 12'($rtoi(v));
          sine_n++;
        end
        DATA_CLIP: begin
          int pick;
          pick = int'(stim_rng.range(0, 9));
          d[12 * k +: 12] = (pick < 4) ? 12'h7ff : (pick < 8) ? 12'h800 : bin_sample(int'(stim_rng.range(bin_lo, bin_hi)));
        end
        DATA_CONST: d[12 * k +: 12] = const_data[12 * k +: 12];
        default: d[12 * k +: 12] = 12'(stim_rng.next());
      endcase
    end
    return d;
  endfunction

  function automatic void drive_next();
    stim_t s;
    if (stim_q.size() > 0) begin
      s = stim_q.pop_front();
    end else begin
      s.valid = stream_on && !quiet && stim_rng.chance(valid_pct);
      if (s.valid) begin
        s.half = stim_rng.chance(repeat_pct) ? gen_half : !gen_half;
        s.data = make_data();
      end else begin
        s.half = stim_rng.chance(50);
        s.data[63:0] = stim_rng.next();
        s.data[95:64] = 32'(stim_rng.next());
      end
    end
    if (s.valid) begin
      gen_half = s.half;
    end
    in_valid = s.valid;
    in_phase = s.half;
    in_data = s.data;
    if (verbose > 1) begin
      note($sformatf("drive %0b %0b %h", s.valid, s.half, s.data));
    end
    drv_valid = s.valid;
    drv_half = s.half;
    drv_data = s.data;
  endfunction

  // one core cycle, at the falling edge
  always @(negedge core_clk) begin
    if (started) begin
      longint e;
      bit rst;
      e = core_edge;
      rst = core_rst_at_edge;

      // block sampled at edge e
      if (rst) begin
        // edges on the functional clock only: a scan-mode start clocks nothing
        if (!scan_mode) begin
          core_reset_edges++;
        end
        if (core_reset_edges >= 2) begin
          core_checking = 1;
        end
        if (!core_in_reset) begin
          core_in_reset = 1;
          core_reset_seen(e);
        end
      end else begin
        event_t ev;
        if (core_in_reset) begin
          core_in_reset = 0;
          first_taken = e;
          index_base = gidx;
        end
        ev = blank_event(EV_BLOCK);
        ev.epoch = epoch;
        ev.at = e;
        ev.index = gidx;
        ev.valid = drv_valid;
        ev.half = drv_half;
        ev.data = drv_data;
        ev.corr = blk_corr;
        ev.run = blk_run;
        ev.maybe = run_maybe;
        events.push_back(ev);
        if (drv_valid) begin
          gidx++;
        end
      end

      // outputs after edge e
      last_seen = e;
      if (window_on) begin
        window_cycles++;
        if (out_valid === 1'b1) begin
          window_valid++;
        end
      end
      if (rst || e < first_taken + LATENCY) begin
        if (core_checking && (out_valid !== 1'b0 || out_data !== '0)) begin
          fail($sformatf("outputs after edge %0d %s: out_valid %b out_data %h, expected zero",
                         e, rst ? "in core reset" : "before the first block", out_valid, out_data));
        end
      end else begin
        observe_t ob;
        ob.at = e;
        ob.valid = out_valid;
        ob.data = out_data;
        ob.partial = !core_rst_n;
        if ($isunknown({out_valid, out_data})) begin
          fail($sformatf("unknown output bits after edge %0d", e));
        end
        observed.push_back(ob);
      end

      process_events();
      compare_outputs();
      drive_next();
    end
  end

  // ---------------------------------------------------------------------------
  // register port master and monitor

  typedef enum logic [1:0] {
    M_IDLE,
    M_BUSY,
    M_DONE
  } master_state_t;

  master_state_t m_state;
  event master_done;
  int m_issued;
  int m_started;
  int m_completed;
  bit m_we;
  logic [9:0] m_addr;
  logic [31:0] m_wdata;
  logic [31:0] m_result;
  bit m_aborted;
  bit m_abandon;
  int m_wait;
  int m_limit;
  bit prev_ack;
  logic [31:0] held_rdata;
  bit reg_in_reset;
  bit reg_checking;
  int reg_reset_edges;
  longint acks;
  longint ack_latency_min;
  longint ack_latency_max;
  longint m_start_edge;
  bit m_plain;
  longint last_ack_edge;
  bit reset_since_ack;
  longint plain_acks;

  // handshake bounds in reg_clk edges
  longint ack_edges_min;
  longint ack_edges_max;
  longint recover_edges_min;
  longint recover_edges_max;

  function automatic void handshake_bounds();
    ack_edges_min = longint'($floor(4.0 * core_cycle / reg_period)) + 3;
    ack_edges_max = longint'($floor(5.0 * core_cycle / reg_period)) + 3;
    recover_edges_min = longint'($floor(2.0 * core_cycle / reg_period)) + 3;
    recover_edges_max = longint'($floor(3.0 * core_cycle / reg_period)) + 3;
  endfunction

  // registers that never wait on the core side
  function automatic bit plain_access(bit we, logic [9:0] addr);
    if (addr[9] || addr[9:4] == 6'h02) begin
      return 0;
    end
    return !(we && (addr == 10'h008 || addr == 10'h010));
  endfunction

  // Either reset can delay the next start, so the upper bound skips accesses near one.
  always @(negedge core_rst_n or negedge reg_rst_n) begin
    reset_since_ack = 1;
  end

  // Edge S of an access is the later of its first sampling edge and the
  // earliest restart after the last acknowledge.
  function automatic void check_handshake();
    longint first_edge;
    longint start_early;
    longint start_late;
    first_edge = m_start_edge + 1;
    start_early = first_edge;
    start_late = first_edge;
    if (last_ack_edge + recover_edges_min > start_early) begin
      start_early = last_ack_edge + recover_edges_min;
    end
    if (last_ack_edge + recover_edges_max > start_late) begin
      start_late = last_ack_edge + recover_edges_max;
    end
    if (reg_edge - start_early < ack_latency_min) begin
      ack_latency_min = reg_edge - start_early;
    end
    if (reg_edge - start_late > ack_latency_max) begin
      ack_latency_max = reg_edge - start_late;
    end
    if (reg_edge - start_early < ack_edges_min) begin
      fail($sformatf("reg_ack for %03h on edge %0d, %0d edges after its start at the earliest, expected at least %0d",
                     m_addr, reg_edge, reg_edge - start_early, ack_edges_min));
    end else if (m_plain && !reset_since_ack && reg_edge - start_late > ack_edges_max) begin
      fail($sformatf("reg_ack for %03h on edge %0d, %0d edges after its start at the latest, expected at most %0d",
                     m_addr, reg_edge, reg_edge - start_late, ack_edges_max));
    end
    if (m_plain && !reset_since_ack) begin
      plain_acks++;
    end
    last_ack_edge = reg_edge;
    reset_since_ack = 0;
  endfunction

  always @(negedge reg_clk) begin
    if (started) begin
      bit ack;
      bit rst;
      ack = reg_ack;
      rst = reg_rst_at_edge;
      if (rst || core_in_reset || !reg_rst_n || !core_rst_n) begin
        reset_since_ack = 1;
      end

      // the master answers an acknowledge seen at the last falling edge
      if (m_state == M_DONE) begin
        m_state = M_IDLE;
        reg_req = 0;
      end

      // acknowledge and read data
      if (rst) begin
        if (!scan_mode) begin
          reg_reset_edges++;
        end
        if (reg_reset_edges >= 2) begin
          reg_checking = 1;
        end
        reg_in_reset = 1;
        if (reg_checking && (ack !== 1'b0 || reg_rdata !== '0)) begin
          fail($sformatf("reg_ack %b reg_rdata %h during register port reset", ack, reg_rdata));
        end
        held_rdata = '0;
      end else if (reg_checking && !reg_rst_n && !ack && reg_rdata === '0) begin
        // reg_rst_n fell after the last edge; outputs may already be forced low
        held_rdata = '0;
      end else if (reg_checking) begin
        reg_in_reset = 0;
        if ($isunknown({reg_ack, reg_rdata})) begin
          fail("unknown bits on reg_ack or reg_rdata");
        end
        if (ack) begin
          if (prev_ack) begin
            fail("reg_ack high for more than one cycle");
          end else if (m_state != M_BUSY) begin
            fail($sformatf("reg_ack without a request (reg_rdata %h)", reg_rdata));
          end else begin
            if (m_we && reg_rdata !== '0) begin
              fail($sformatf("reg_rdata %h with the acknowledge of a write to %h", reg_rdata, m_addr));
            end
            m_result = reg_rdata;
            m_state = M_DONE;
            if (verbose > 0) begin
              note($sformatf("acknowledge %h", reg_rdata));
            end
            acks++;
            check_handshake();
            m_completed++;
            ->master_done;
          end
          held_rdata = reg_rdata;
        end else if (reg_rdata !== held_rdata) begin
          fail($sformatf("reg_rdata changed to %h without an acknowledge (held %h)", reg_rdata, held_rdata));
          held_rdata = reg_rdata;
        end
      end
      prev_ack = ack && !rst;

      // a request given up during a register port reset
      if (m_state == M_BUSY && m_abandon) begin
        if (verbose > 0) begin
          note($sformatf("request to %03h dropped", m_addr));
        end
        m_abandon = 0;
        m_aborted = 1;
        m_result = '0;
        reg_req = 0;
        m_state = M_IDLE;
        m_completed++;
        ->master_done;
      end
      m_abandon = 0;

      // next request
      if (m_state == M_IDLE && m_issued > m_started) begin
        m_started++;
        reg_req = 1;
        reg_we = m_we;
        reg_addr = m_addr;
        reg_wdata = m_wdata;
        m_state = M_BUSY;
        m_wait = 0;
        m_aborted = 0;
        m_start_edge = reg_edge;
        m_plain = plain_access(m_we, m_addr);
        if (verbose > 0) begin
          note($sformatf("request %s %03h %h", m_we ? "write" : "read", m_addr, m_wdata));
        end
      end

      if (m_state == M_BUSY) begin
        m_wait++;
        if (m_wait > m_limit) begin
          fail($sformatf("no acknowledge for the access to %h after %0d reg_clk cycles", m_addr, m_wait));
          $display("BENCH FAIL");
          $finish(0);
        end
      end
    end
  end

  task automatic reg_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    int ticket;
    m_we = we;
    m_addr = addr;
    m_wdata = wdata;
    m_issued++;
    ticket = m_issued;
    while (m_completed < ticket) begin
      @(master_done);
    end
    rdata = m_result;
    aborted = m_aborted;
  endtask

  task automatic raw_read(input logic [9:0] addr, output logic [31:0] data);
    bit aborted;
    reg_access(0, addr, '0, data, aborted);
  endtask

  task automatic raw_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] rd;
    bit aborted;
    reg_access(1, addr, data, rd, aborted);
  endtask

  // Falling edges of core_clk lie on a fixed grid, so a wait is one delay that
  // ends at a quarter point, a quarter cycle after a falling edge, clear of both
  // edges. wait_core(n) with n >= 1 ends a quarter cycle after the n-th falling
  // edge still to come. wait_core(0) ends at the next quarter point not yet
  // passed: the one of the current cycle if the call comes before it, else the
  // one after the next falling edge; a call at a quarter point waits a whole
  // cycle. So every wait ends after the call, whatever the period and the phase
  // of the call. A delay that is not positive stops the run.
  task automatic wait_core(int n);
    real now;
    real delay;
    longint fall;
    now = $realtime;
    if (n < 0) begin
      $fatal(1, "wait_core(%0d) called at %0.3f ns: no wait has a negative count", n, now);
    end
    if (n == 0) begin
      // quarter points within a time step of the call count as passed
      fall = longint'($floor((now + 0.001 - core_cycle / 4.0) / core_cycle)) + 1;
    end else begin
      fall = longint'($floor((now + 0.0001) / core_cycle)) + longint'(n);
    end
    delay = real'(fall) * core_cycle + core_cycle / 4.0 - now;
    if (delay <= 0.0) begin
      $fatal(1, "wait_core(%0d) called at %0.3f ns computes a delay of %0.3f ns, which is not positive",
             n, now, delay);
    end
    #(delay);
  endtask

  task automatic wait_reg(int n);
    repeat (n) @(negedge reg_clk);
  endtask

  // ---------------------------------------------------------------------------
  // register model

  logic [31:0] ctrl_q;
  bit sw_q;
  bit act_q;
  logic [31:0] swap_block_q;
  logic [8:0] accsel_q;
  logic [31:0] acc_view [3];
  bit acc_view_known;
  bit access_error_q;
  logic [27:0] coef_now [2][8][64];
  bit coef_known [2][8][64];
  logic [13:0] hist_now [2][16];
  longint last_hist_edge;
  longint last_ctrl_edge;
  logic [7:0] run_changed;

  function automatic void registers_reset();
    ctrl_q = '0;
    sw_q = 0;
    act_q = 0;
    swap_block_q = '0;
    accsel_q = '0;
    acc_view = '{default: '0};
    acc_view_known = 1;
    access_error_q = 0;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 16; p++) begin
        hist_now[s][p] = '0;
      end
    end
    blk_corr = 0;
    run_changed = run_changed | blk_run;
    blk_run = '0;
    last_ctrl_edge = core_edge;
  endfunction

  function automatic longint block_count_now();
    return gidx - index_base;
  endfunction

  // blocks still queued that would update this lane
  function automatic bit lane_pending(int lane);
    foreach (events[i]) begin
      if (events[i].kind == EV_BLOCK && events[i].valid && events[i].corr && events[i].run[lane] && !events[i].killed) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void after_write(logic [9:0] addr, logic [31:0] data);
    int lane;
    int row;
    if (addr == A_CTRL) begin
      run_changed = (ctrl_q[15:8] ^ data[15:8]);
      ctrl_q = data & 32'h0000_ff01;
      blk_corr = data[0];
      blk_run = data[15:8];
      last_ctrl_edge = core_edge;
    end else if (addr == A_SWAP) begin
      sw_q = data[0];
    end else if (addr == A_FLAGS) begin
      push_event(EV_FLAGS, 0, 0, 0, data);
      if (data[1]) begin
        access_error_q = 0;
      end
    end else if (addr == A_CLEAR) begin
      if ((data[7:0] & ctrl_q[15:8]) != 0) begin
        access_error_q = 1;
      end else begin
        push_event(EV_CLEAR, 0, 0, 0, {24'd0, data[7:0]});
      end
    end else if (addr == A_ACC_SEL) begin
      accsel_q = data[8:0];
      lane = data[8:6];
      row = data[5:0];
      if (ctrl_q[8 + lane]) begin
        access_error_q = 1;
        acc_view = '{default: '0};
        acc_view_known = 1;
      end else begin
        process_events();
        if (lane_pending(lane)) begin
          fail("bench: accumulator read while updates of the lane are still unresolved");
        end
        acc_view[0] = model.acc_pole_view(lane, row);
        acc_view[1] = model.acc_gain_view(lane, row);
        acc_view[2] = model.acc_count_view(lane, row);
        acc_view_known = model.acc_known[lane][row];
      end
    end else if (addr >= A_HIST && addr < A_HIST + 16) begin
      hist_now[!sw_q][addr - A_HIST] = data[13:0];
      push_event(EV_HIST, !sw_q, int'(addr - A_HIST), 0, data);
      last_hist_edge = core_edge;
    end else if (addr >= A_COEF) begin
      lane = addr[8:6];
      row = addr[5:0];
      coef_now[!sw_q][lane][row] = data[27:0];
      coef_known[!sw_q][lane][row] = 1;
      push_event(EV_COEF, !sw_q, lane, row, data);
    end
  endfunction

  // a commanded swap makes later tags unknown until SWAP_BLOCK is read
  function automatic void swap_command(bit to);
    if (to != sw_q && !swap_open) begin
      swap_open = 1;
      swap_open_from = gidx;
    end
  endfunction

  task automatic do_write_reg(input logic [9:0] addr, input logic [31:0] data);
    if (addr == A_SWAP) begin
      swap_command(data[0]);
    end
    raw_write(addr, data);
    after_write(addr, data);
  endtask

  // expected read value and the bits that are defined
  function automatic void expected_reg(input logic [9:0] addr, output logic [31:0] value, output logic [31:0] mask,
                                      output logic [31:0] alt, output bit has_alt);
    value = '0;
    mask = '1;
    alt = '0;
    has_alt = 0;
    case (addr)
      A_ID: value = (eco2 != 0) ? ID_ECO2 : ID_RELEASE;
      A_CTRL: value = ctrl_q;
      A_STATUS: begin
        value = {16'd0, ~ctrl_q[15:8], 5'd0, 1'b0, 1'b0, act_q};
        if (swap_open) begin
          mask[1:0] = 2'b00;
        end
        if (core_edge - last_hist_edge < 100) begin
          mask[2] = 0;
        end
        if (core_edge - last_ctrl_edge < 100) begin
          mask[15:8] = ~run_changed;
        end
      end
      A_FLAGS: begin
        process_events();
        value = {16'd0, model.hit_sat, 6'd0, access_error_q, model.repeat_half};
        mask = model.flags_mask() | 32'hffff_00fc;
        for (int k = 0; k < 8; k++) begin
          if (lane_pending(k)) begin
            mask[8 + k] = 0;
          end
        end
      end
      A_SWAP: value = {31'd0, sw_q};
      A_SWAP_BLOCK: begin
        value = swap_block_q;
        if (swap_open) begin
          mask = '0;
        end
      end
      A_ACC_SEL: value = {23'd0, accsel_q};
      A_ACC_POLE: begin
        value = acc_view[0];
        mask = acc_view_known ? '1 : '0;
      end
      A_ACC_GAIN: begin
        value = acc_view[1];
        mask = acc_view_known ? '1 : '0;
      end
      A_ACC_COUNT: begin
        value = acc_view[2];
        mask = acc_view_known ? '1 : '0;
      end
      default: begin
        if (addr >= A_HIST && addr < A_HIST + 16) begin
          value = hist_view(hist_now[!sw_q][addr - A_HIST]);
        end else if (addr >= A_COEF) begin
          value = {4'd0, coef_now[!sw_q][addr[8:6]][addr[5:0]]};
          if (!coef_known[!sw_q][addr[8:6]][addr[5:0]]) begin
            mask = '0;
          end
        end
      end
    endcase
  endfunction

  task automatic do_check_reg(input logic [9:0] addr, input string what);
    logic [31:0] got;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] alt;
    bit has_alt;
    longint count_before;
    count_before = block_count_now();
    raw_read(addr, got);
    if (addr == A_BLOCK_COUNT) begin
      longint count_after;
      count_after = block_count_now();
      if (got < 32'(count_before) || got > 32'(count_after)) begin
        fail($sformatf("BLOCK_COUNT %0d, expected %0d to %0d %s", got, count_before, count_after, what));
      end
      return;
    end
    expected_reg(addr, value, mask, alt, has_alt);
    if ((got & mask) !== (value & mask) && !(has_alt && got === alt)) begin
      fail($sformatf("read %03h: got %h expected %h (mask %h) %s", addr, got, value, mask, what));
    end
  endtask

  task automatic check_all_regs(input string what);
    check_reg(A_ID, what);
    check_reg(A_CTRL, what);
    check_reg(A_STATUS, what);
    check_reg(A_FLAGS, what);
    check_reg(A_SWAP, what);
    check_reg(A_BLOCK_COUNT, what);
    check_reg(A_SWAP_BLOCK, what);
    check_reg(A_CLEAR, what);
    check_reg(A_ACC_SEL, what);
    check_reg(A_ACC_POLE, what);
    check_reg(A_ACC_GAIN, what);
    check_reg(A_ACC_COUNT, what);
    for (int p = 0; p < 16; p++) begin
      check_reg(A_HIST + 10'(p), what);
    end
  endtask

  // Register work runs in one process, so that its code is built once.
  typedef enum logic [2:0] {
    OP_WRITE,
    OP_CHECK,
    OP_AWAIT_SWAP,
    OP_ACCESS
  } op_kind_t;

  op_kind_t op_kind;
  bit op_we;
  logic [9:0] op_addr;
  logic [31:0] op_data;
  string op_what;
  logic [31:0] op_result;
  bit op_aborted;
  int op_issued;
  int op_done;
  event op_start;
  event op_end;

  initial begin
    op_issued = 0;
    op_done = 0;
    forever begin
      @(op_start);
      case (op_kind)
        OP_WRITE: do_write_reg(op_addr, op_data);
        OP_CHECK: do_check_reg(op_addr, op_what);
        OP_AWAIT_SWAP: do_await_swap();
        default: reg_access(op_we, op_addr, op_data, op_result, op_aborted);
      endcase
      op_done++;
      ->op_end;
    end
  end

  task automatic run_op(input op_kind_t kind, input logic [9:0] addr, input logic [31:0] data, input string what);
    int ticket;
    op_kind = kind;
    op_addr = addr;
    op_data = data;
    op_what = what;
    op_issued++;
    ticket = op_issued;
    ->op_start;
    while (op_done < ticket) begin
      @(op_end);
    end
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] data);
    run_op(OP_WRITE, addr, data, "");
  endtask

  task automatic check_reg(input logic [9:0] addr, input string what = "");
    run_op(OP_CHECK, addr, '0, what);
  endtask

  task automatic await_swap();
    run_op(OP_AWAIT_SWAP, '0, '0, "");
  endtask

  task automatic port_access(input bit we, input logic [9:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output bit aborted);
    op_we = we;
    run_op(OP_ACCESS, addr, data, "");
    rdata = op_result;
    aborted = op_aborted;
  endtask

  // ---------------------------------------------------------------------------
  // sequences

  task automatic set_quiet(bit on);
    quiet = on;
    if (on) begin
      wait_core(QUIET_CYCLES);
    end
  endtask

  // CTRL changes are exact only with no block in flight
  task automatic set_ctrl(input bit corr, input logic [7:0] run);
    bit was_quiet;
    was_quiet = quiet;
    set_quiet(1);
    write_reg(A_CTRL, {16'd0, run, 7'd0, corr});
    quiet = was_quiet;
  endtask

  // An ADAPT_RUN change in traffic: updates of blocks that enter before the
  // acknowledge may land or not, so their rows become unknown.
  task automatic set_run_live(input logic [7:0] run);
    logic [7:0] changing;
    changing = ctrl_q[15:8] ^ run;
    foreach (expected[i]) begin
      for (int k = 0; k < 8; k++) begin
        if (changing[k] && expected[i].lanes[k]) begin
          model.forget_row(k, expected[i].rows[6 * k +: 6]);
        end
      end
    end
    foreach (events[i]) begin
      if (events[i].kind == EV_BLOCK) begin
        events[i].maybe = events[i].maybe | changing;
      end
    end
    run_maybe = changing;
    write_reg(A_CTRL, {16'd0, run, 7'd0, ctrl_q[0]});
    run_maybe = '0;
  endtask

  task automatic do_await_swap();
    logic [31:0] status;
    logic [31:0] sb;
    int polls;
    polls = 0;
    do begin
      raw_read(A_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("swap never taken");
        return;
      end
    end while (status[1] || status[0] != sw_q);
    raw_read(A_SWAP_BLOCK, sb);
    if (swap_open) begin
      longint from;
      from = index_base + longint'(sb);
      if (status[0] != act_q) begin
        if (from < swap_open_from || from > gidx) begin
          fail($sformatf("SWAP_BLOCK %0d outside %0d to %0d", sb, swap_open_from - index_base, gidx - index_base));
        end
        tag_changes.push_back('{epoch, from, status[0]});
        act_q = status[0];
      end else if (sb != swap_block_q && (from < swap_open_from || from > gidx)) begin
        fail($sformatf("SWAP_BLOCK %0d changed by a cancelled swap", sb));
      end
      swap_open = 0;
      swap_block_q = sb;
    end
    if (verbose) begin
      note($sformatf("swap to set %0d taken at block %0d", sw_q, sb));
    end
  endtask

  task automatic swap_to(input bit set);
    write_reg(A_SWAP, {31'd0, set});
    await_swap();
  endtask

  function automatic longint frac(real v);
    return longint'($rtoi(v * real'(ONE)));
  endfunction

  typedef enum logic [1:0] {
    PROF_MILD,
    PROF_WILD,
    PROF_MIXED,
    PROF_ZERO
  } profile_t;

  function automatic logic [27:0] coef_value(profile_t profile);
    longint pole;
    longint gain;
    if (profile == PROF_ZERO) begin
      return '0;
    end
    if (profile == PROF_WILD || (profile == PROF_MIXED && test_rng.chance(20))) begin
      return 28'(test_rng.next());
    end
    pole = test_rng.range(frac(-0.3), frac(0.9));
    gain = test_rng.range(frac(-0.25), frac(0.25));
    return {field_of(gain), field_of(pole)} | 28'(test_rng.range(0, (1 << (14 - W)) - 1));
  endfunction

  function automatic logic [13:0] hist_value(profile_t profile);
    if (profile == PROF_ZERO) begin
      return '0;
    end
    if (profile == PROF_WILD || (profile == PROF_MIXED && test_rng.chance(25))) begin
      case (test_rng.range(0, 3))
        0: return 14'h2000;
        1: return 14'h1fff;
        default: return 14'(test_rng.next());
      endcase
    end
    return field_of(test_rng.range(frac(-0.3), frac(0.3))) | 14'(test_rng.range(0, (1 << (14 - W)) - 1));
  endfunction

  // Writes the shadow rows of the named lanes for the bin_mask in the mask and
  // bin 16, which a cleared previous sample selects.
  task automatic load_rows(input profile_t profile, input logic [31:0] bin_mask, input logic [7:0] lanes);
    bin_mask[16] = 1;
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        for (int half = 0; half < 2; half++) begin
          for (int b = 0; b < 32; b++) begin
            if (bin_mask[b]) begin
              write_reg(A_COEF | 10'(lane << 6) | 10'(half << 5) | 10'(b), {4'd0, coef_value(profile)});
            end
          end
        end
      end
    end
  endtask

  function automatic logic [31:0] bin_range(int lo, int hi);
    logic [31:0] m;
    m = '0;
    for (int b = lo; b <= hi; b++) begin
      m[b] = 1;
    end
    return m;
  endfunction

  task automatic load_hist(input profile_t profile);
    for (int p = 0; p < 16; p++) begin
      write_reg(A_HIST + 10'(p), {18'd0, hist_value(profile)});
    end
  endtask

  task automatic clear_lanes(input logic [7:0] lanes);
    write_reg(A_CLEAR, {24'd0, lanes});
  endtask

  task automatic check_acc(input int lane, input int row, input string what = "");
    write_reg(A_ACC_SEL, {23'd0, 3'(lane), 6'(row)});
    check_reg(A_ACC_POLE, $sformatf("lane %0d row %0d %s", lane, row, what));
    check_reg(A_ACC_GAIN, $sformatf("lane %0d row %0d %s", lane, row, what));
    check_reg(A_ACC_COUNT, $sformatf("lane %0d row %0d %s", lane, row, what));
  endtask

  // rows that the model has seen updated in a lane
  task automatic check_used_rows(input int lane, input int limit, input string what = "");
    int n;
    n = 0;
    for (int r = 0; r < 64 && n < limit; r++) begin
      if (model.acc_known[lane][r] && model.acc_count[lane][r] != 0) begin
        check_acc(lane, r, what);
        n++;
      end
    end
  endtask

  task automatic stream(input int cycles, input int valid_percent, input int repeat_percent);
    valid_pct = valid_percent;
    repeat_pct = repeat_percent;
    stream_on = 1;
    wait_core(cycles);
    stream_on = 0;
  endtask

  task automatic send(input bit valid, input bit half, input logic [95:0] data);
    stim_t s;
    s.valid = valid;
    s.half = half;
    s.data = data;
    stim_q.push_back(s);
  endtask

  task automatic drain_stim();
    while (stim_q.size() > 0) begin
      wait_core(1);
    end
    wait_core(1);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge reg_clk);
    #(reg_period * 0.2);
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period * 0.2);
    reg_rst_n = 1;
  endtask

  // both domains from power-up
  task automatic bring_up();
    handshake_bounds();
    core_rst_n = 0;
    reg_rst_n = 0;
    // Both clock roots on the idle scan clock, with gates forced open, for a
    // few cycles before the first reset; nothing is judged until it acts.
    scan_mode = 1;
    scan_en = 1;
    wait_core(4);
    scan_mode = 0;
    scan_en = 0;
    wait_reg(4);
    wait_core(4);
    reg_rst_n = 1;
    #(core_period * 0.3);
    core_rst_n = 1;
    wait_reg(3);
    wait_core(4);
  endtask

  task automatic finish_run();
    stream_on = 0;
    quiet = 1;
    drain_stim();
    while (m_state != M_IDLE) begin
      @(negedge reg_clk);
    end
    wait_core(LATENCY + 6);
    started = 0;
    process_events();
    compare_outputs();
    if (events.size() != 0) begin
      fail($sformatf("bench: %0d events left unresolved", events.size()));
    end
    while (expected.size() > 0 && expected[$].at > last_seen) begin
      void'(expected.pop_back());
    end
    if (expected.size() > 0 || observed.size() > 0) begin
      fail($sformatf("bench: %0d expected and %0d observed outputs left over", expected.size(), observed.size()));
    end
    note($sformatf("%0d output cycles compared, %0d valid; %0d register accesses, %0d of them without waits",
                   compared, compared_valid, acks, plain_acks));
    note($sformatf("reg_ack %0d to %0d edges after the start of its access, %0d to %0d for one without waits",
                   ack_latency_min, ack_latency_max, ack_edges_min, ack_edges_max));
    if (plain_acks == 0) begin
      fail("no access without waits, so the handshake latency went unchecked");
    end
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish(0);
    end else begin
      // the clocks stop and the run ends with no more events
      $display("BENCH PASS");
      running = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // runs

  task automatic start_stream(input int valid_percent, input int repeat_percent);
    valid_pct = valid_percent;
    repeat_pct = repeat_percent;
    stream_on = 1;
  endtask

  function automatic logic [95:0] fill(logic [11:0] x);
    return {8{x}};
  endfunction

  function automatic logic [95:0] lane_data(logic [11:0] low, logic [11:0] high);
    return {{4{high}}, {4{low}}};
  endfunction

  // sustained input with correction and adaptation, for the figure and for power
  task automatic test_workload();
    int cycles;
    cycles = (run_cycles > 0) ? run_cycles : 12000;
    clear_lanes(8'hff);
    load_rows(PROF_MILD, '1, 8'hff);
    load_hist(PROF_MILD);
    swap_to(1);
    set_ctrl(1, 8'hff);
    data_mode = DATA_SINE;
    sine_amp = 1800.0;
    noise = 60;
    start_stream(100, 0);
    wait_core(LATENCY + 4);
    window_on = 1;
    // the window's start and end in ns, which the power figures of the stream count between
    $display("FIGURE stream_from_ns %0.3f", $realtime);
    wait_core(cycles);
    window_on = 0;
    $display("FIGURE stream_to_ns %0.3f", $realtime);
    stream_on = 0;
    if (window_cycles == 0) begin
      fail("empty figure window");
    end else if (window_valid == window_cycles) begin
      $display("FIGURE samples_per_cycle 8");
    end else begin
      $display("FIGURE samples_per_cycle %0.4f", 8.0 * real'(window_valid) / real'(window_cycles));
    end
    set_ctrl(1, 8'h00);
    wait_core(100);
    check_reg(A_STATUS, "after the halt");
    check_reg(A_FLAGS, "after the stream");
    check_reg(A_BLOCK_COUNT, "after the stream");
    for (int lane = 0; lane < 8; lane++) begin
      check_used_rows(lane, 3, "after the stream");
    end
  endtask

  // valid gaps, repeated halves and changes of CORR_EN
  task automatic test_control();
    bit h;
    data_mode = DATA_BINS;
    bin_lo = 10;
    bin_hi = 21;
    load_rows(PROF_MIXED, bin_range(10, 21), 8'hff);
    load_hist(PROF_MIXED);
    swap_to(1);
    clear_lanes(8'hff);
    set_ctrl(1, 8'hff);

    stream(1500, 100, 0);
    check_reg(A_FLAGS, "with alternating halves");
    stream(2000, 55, 0);
    check_reg(A_FLAGS, "with valid gaps");

    // repeated halves, next to each other and across gaps
    for (int gap = 0; gap < 4; gap++) begin
      drain_stim();
      h = gen_half;
      send(1, !h, make_data());
      send(1, !h, make_data());
      repeat (gap) send(0, 0, '0);
      send(1, !h, make_data());
      send(1, h, make_data());
      repeat (gap) send(0, 1, '1);
      send(1, h, make_data());
      send(1, !h, make_data());
      drain_stim();
      wait_core(QUIET_CYCLES);
      check_reg(A_FLAGS, "after repeated halves");
      write_reg(A_FLAGS, 32'h0000_0001);
      check_reg(A_FLAGS, "after clearing REPEAT_HALF");
    end

    stream(2500, 70, 20);
    check_reg(A_FLAGS, "with random repeats");
    write_reg(A_FLAGS, 32'hffff_ffff);
    check_reg(A_FLAGS, "after clearing every flag");

    // correction off and on, with the states starting from zero each time
    for (int i = 0; i < 4; i++) begin
      set_ctrl(0, 8'hff);
      stream(300 + 100 * i, 80 - 10 * i, 0);
      set_ctrl(1, 8'hff);
      stream(400, 60 + 10 * i, 0);
    end
    data_mode = DATA_UNIFORM;
    set_ctrl(0, 8'h00);
    stream(400, 90, 0);
    check_reg(A_FLAGS, "after uncorrected traffic");
    data_mode = DATA_BINS;
    set_ctrl(1, 8'h00);
    stream(300, 85, 0);
    check_reg(A_BLOCK_COUNT, "at the end");
    for (int lane = 0; lane < 8; lane++) begin
      check_used_rows(lane, 2, "at the end");
    end
  endtask

  // reset values, read-back, unmapped addresses, counters
  task automatic test_registers();
    logic [9:0] unmapped [$];
    logic [31:0] got;
    bit aborted;
    check_all_regs("after reset");

    // read-only registers ignore writes
    write_reg(A_ID, '1);
    write_reg(A_STATUS, '1);
    write_reg(A_BLOCK_COUNT, '1);
    write_reg(A_SWAP_BLOCK, '1);
    write_reg(A_ACC_POLE, '1);
    write_reg(A_ACC_GAIN, '1);
    write_reg(A_ACC_COUNT, '1);
    check_all_regs("after writes to read-only registers");

    // unmapped addresses read zero and ignore writes
    unmapped.push_back(10'h007);
    for (int a = 10'h009; a <= 10'h00f; a++) begin
      unmapped.push_back(10'(a));
    end
    for (int a = 10'h014; a <= 10'h01f; a++) begin
      unmapped.push_back(10'(a));
    end
    unmapped.push_back(10'h030);
    unmapped.push_back(10'h031);
    unmapped.push_back(10'h03f);
    unmapped.push_back(10'h040);
    unmapped.push_back(10'h07f);
    unmapped.push_back(10'h080);
    unmapped.push_back(10'h0ff);
    unmapped.push_back(10'h100);
    unmapped.push_back(10'h155);
    unmapped.push_back(10'h1aa);
    unmapped.push_back(10'h1f0);
    unmapped.push_back(10'h1ff);
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], (i % 2 == 0) ? 32'hffff_ffff : 32'h5a5a_a5a5);
      port_access(0, unmapped[i], '0, got, aborted);
      if (got !== '0) begin
        fail($sformatf("unmapped address %03h reads %h", unmapped[i], got));
      end
    end
    check_all_regs("after writes to unmapped addresses");

    // CTRL fields and HALTED
    write_reg(A_CTRL, 32'hffff_fffe);
    check_reg(A_CTRL, "all ones but CORR_EN");
    wait_core(100);
    check_reg(A_STATUS, "every lane running");
    write_reg(A_CTRL, 32'h0000_5a01);
    check_reg(A_CTRL);
    wait_core(100);
    check_reg(A_STATUS, "lanes 1, 3, 4, 6 running");
    write_reg(A_CTRL, 32'h0000_a500);
    wait_core(100);
    check_reg(A_STATUS, "lanes 0, 2, 5, 7 running");
    write_reg(A_CTRL, 32'h0000_0000);
    check_reg(A_CTRL);
    wait_core(100);
    check_reg(A_STATUS, "every lane halted");

    // SWAP naming the active set changes nothing
    write_reg(A_SWAP, 32'hffff_fffe);
    check_reg(A_SWAP);
    check_reg(A_STATUS);
    check_reg(A_SWAP_BLOCK);

    // accumulator select
    clear_lanes(8'hff);
    for (int i = 0; i < 8; i++) begin
      write_reg(A_ACC_SEL, 32'(test_rng.next()) | (32'(i) << 6));
      check_reg(A_ACC_SEL);
      check_reg(A_ACC_POLE);
      check_reg(A_ACC_GAIN);
      check_reg(A_ACC_COUNT);
    end

    // history read-back gives the top COEF_WIDTH bits
    for (int p = 0; p < 16; p++) begin
      write_reg(A_HIST + 10'(p), 32'(test_rng.next()));
    end
    for (int p = 0; p < 16; p++) begin
      check_reg(A_HIST + 10'(p), "history read-back");
    end

    // coefficient rows of every lane
    for (int lane = 0; lane < 8; lane++) begin
      for (int i = 0; i < 4; i++) begin
        int row;
        row = (i == 0) ? 0 : (i == 1) ? 63 : int'(test_rng.range(1, 62));
        write_reg(A_COEF | 10'(lane << 6) | 10'(row), 32'(test_rng.next()));
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int row = 0; row < 64; row++) begin
        if (coef_known[1][lane][row]) begin
          check_reg(A_COEF | 10'(lane << 6) | 10'(row), "coefficient read-back");
        end
      end
    end

    // access error and write-one-to-clear
    write_reg(A_CTRL, 32'h0000_0400);
    write_reg(A_ACC_SEL, {23'd0, 3'd2, 6'd5});
    check_reg(A_FLAGS, "after an access to a running lane");
    check_reg(A_ACC_SEL);
    check_reg(A_ACC_POLE);
    check_reg(A_ACC_COUNT);
    write_reg(A_FLAGS, 32'hffff_fffd);
    check_reg(A_FLAGS, "after writing ones elsewhere");
    write_reg(A_FLAGS, 32'h0000_0002);
    check_reg(A_FLAGS, "after clearing ACCESS_ERROR");
    clear_lanes(8'h04);
    check_reg(A_FLAGS, "after a clear of a running lane");
    write_reg(A_FLAGS, 32'h0000_0002);
    write_reg(A_CTRL, 32'h0000_0000);
    wait_core(100);
    check_all_regs("after the flag checks");

    // counted blocks, uncorrected
    data_mode = DATA_UNIFORM;
    for (int i = 0; i < 40; i++) begin
      send(i % 3 != 1, (i - i / 3) % 2 == 1, make_data());
    end
    drain_stim();
    wait_core(LATENCY + 4);
    check_reg(A_BLOCK_COUNT, "after 27 blocks");
    swap_to(1);
    check_reg(A_SWAP_BLOCK, "after a quiet swap");
    check_reg(A_STATUS, "after a quiet swap");
    for (int p = 0; p < 16; p++) begin
      check_reg(A_HIST + 10'(p), "set 0 as the shadow set");
    end
    stream(500, 75, 0);
    check_reg(A_BLOCK_COUNT);
    start_stream(80, 0);
    swap_to(0);
    wait_core(100);
    stream_on = 0;
    wait_core(QUIET_CYCLES);
    check_reg(A_SWAP_BLOCK, "after a swap in traffic");
    check_reg(A_BLOCK_COUNT);

    // request dropped between accesses for a few cycles
    for (int gap = 0; gap < 4; gap++) begin
      check_reg(A_CTRL, "spaced accesses");
      wait_reg(gap);
      check_reg(A_SWAP, "spaced accesses");
    end
    check_all_regs("at the end");
  endtask

  // set tags across swaps, sequencer waits and waits of coefficient accesses
  task automatic test_swap();
    logic [31:0] bin_mask;
    bin_mask = bin_range(13, 18);
    data_mode = DATA_BINS;
    bin_lo = 13;
    bin_hi = 18;
    load_rows(PROF_MIXED, bin_mask, 8'hff);
    load_hist(PROF_MIXED);
    swap_to(1);
    load_rows(PROF_MIXED, bin_mask, 8'hff);
    load_hist(PROF_MIXED);
    clear_lanes(8'hff);
    set_ctrl(1, 8'hff);
    start_stream(100, 0);
    wait_core(200);

    // blocks on both sides of each swap
    for (int i = 0; i < 3; i++) begin
      swap_to(!sw_q);
      wait_core(60 + 37 * i);
    end

    // a history write followed at once by a swap
    write_reg(A_HIST + 3, {18'd0, hist_value(PROF_WILD)});
    swap_to(!sw_q);
    wait_core(80);
    load_hist(PROF_MIXED);
    swap_to(!sw_q);
    wait_core(80);

    // accesses during a pending swap and while old-set blocks are in flight
    for (int i = 0; i < 3; i++) begin
      write_reg(A_HIST + 10'(i), {18'd0, hist_value(PROF_WILD)});
      write_reg(A_SWAP, {31'd0, !sw_q});
      for (int lane = 0; lane < 8; lane++) begin
        write_reg(A_COEF | 10'(lane << 6) | 10'(i << 5) | 10'(13 + lane % 6), {4'd0, coef_value(PROF_WILD)});
      end
      check_reg(A_COEF | 10'(2 << 6) | 10'(i << 5) | 10'(15), "read during a pending swap");
      write_reg(A_HIST + 10'(8 + i), {18'd0, hist_value(PROF_WILD)});
      check_reg(A_HIST + 10'(8 + i), "read during a pending swap");
      await_swap();
      wait_core(100 + 20 * i);
    end

    // two partial rounds: the shadow after a swap is the previously active set
    load_rows(PROF_WILD, bin_mask, 8'h0f);
    for (int p = 0; p < 8; p++) begin
      write_reg(A_HIST + 10'(p), {18'd0, hist_value(PROF_MIXED)});
    end
    swap_to(!sw_q);
    wait_core(300);
    for (int lane = 3; lane < 8; lane++) begin
      check_reg(A_COEF | 10'(lane << 6) | 10'(32 + 14), "shadow after the first partial round");
    end
    check_reg(A_HIST + 10'd12, "shadow after the first partial round");
    load_rows(PROF_WILD, bin_mask, 8'hf0);
    for (int p = 8; p < 16; p++) begin
      write_reg(A_HIST + 10'(p), {18'd0, hist_value(PROF_MIXED)});
    end
    swap_to(!sw_q);
    wait_core(300);
    for (int lane = 0; lane < 5; lane++) begin
      check_reg(A_COEF | 10'(lane << 6) | 10'(17), "shadow after the second partial round");
    end
    check_reg(A_HIST + 10'd2, "shadow after the second partial round");

    // a cancelled swap and a repeated one, with no blocks around them
    stream_on = 0;
    wait_core(QUIET_CYCLES);
    write_reg(A_SWAP, {31'd0, !sw_q});
    write_reg(A_SWAP, {31'd0, !sw_q});
    await_swap();
    check_reg(A_SWAP, "after a cancel");
    check_reg(A_STATUS, "after a cancel");
    write_reg(A_SWAP, {31'd0, sw_q});
    check_reg(A_SWAP_BLOCK, "after naming the active set");
    check_reg(A_STATUS, "after naming the active set");

    // register port resets in swap requests and waiting writes
    start_stream(90, 0);
    port_resets_in_swaps();

    // swaps in gapped traffic with repeated halves
    start_stream(60, 10);
    for (int i = 0; i < 4; i++) begin
      wait_core(50 + 31 * i);
      swap_to(!sw_q);
    end
    wait_core(200);
    stream_on = 0;
    set_ctrl(1, 8'h00);
    check_reg(A_FLAGS, "at the end");
    check_reg(A_BLOCK_COUNT, "at the end");
    for (int lane = 0; lane < 8; lane++) begin
      check_used_rows(lane, 2, "at the end");
    end
  endtask

  // the worked clipping case, and hold blocks after clips
  task automatic test_clip();
    logic [31:0] bin_mask;
    bin_mask = bin_range(14, 18);
    bin_mask[0] = 1;
    bin_mask[31] = 1;
    bin_lo = 14;
    bin_hi = 18;
    load_rows(PROF_ZERO, bin_mask, 8'hff);
    for (int p = 0; p < 16; p++) begin
      write_reg(A_HIST + 10'(p), {18'd0, field_of((p % 8 == 0) ? -ONE / 2 : -ONE)});
    end
    swap_to(1);

    // Y[0] = 8000, f7[1] = 6000, f7[2] = 0 from a zero history, then with a hold
    for (int variant = 0; variant < 3; variant++) begin
      set_ctrl(0, 8'h00);
      set_ctrl(1, 8'h00);
      shown_from = gidx;
      shown_to = gidx + 4;
      send(1, 0, fill(12'd250));
      send(1, 1, lane_data(12'd188, 12'd187));
      repeat (variant) send(0, 0, '0);
      send(1, 0, fill(12'd0));
      send(1, 1, fill(12'd0));
      drain_stim();
      wait_core(QUIET_CYCLES);
    end

    // clipping traffic with gaps
    data_mode = DATA_CLIP;
    stream(1500, 70, 0);

    // the same with residues and extreme history coefficients
    load_rows(PROF_WILD, bin_mask, 8'hff);
    load_hist(PROF_WILD);
    swap_to(0);
    stream(1500, 65, 10);

    // hold blocks right after clipped blocks
    for (int gap = 1; gap < 5; gap++) begin
      drain_stim();
      send(1, !gen_half, fill(12'h7ff));
      send(1, gen_half, fill(12'h7ff));
      repeat (gap) send(0, 0, fill(12'h800));
      send(1, !gen_half, fill(12'h800));
      repeat (gap) send(0, 1, '0);
      send(1, gen_half, fill(12'd5));
      send(1, !gen_half, fill(12'd3));
      drain_stim();
    end

    // history near -1 everywhere keeps the carry close to its limit
    for (int p = 0; p < 16; p++) begin
      write_reg(A_HIST + 10'(p), {18'd0, (p % 3 == 0) ? 14'h2000 : field_of(-ONE + 3)});
    end
    swap_to(1);
    stream(1200, 60, 0);
    for (int gap = 1; gap < 4; gap++) begin
      drain_stim();
      send(1, 0, fill(12'h7ff));
      send(1, 1, fill(12'h7ff));
      send(1, 0, fill(12'h7ff));
      repeat (gap) send(0, 0, '0);
      send(1, 1, fill(12'd0));
      send(1, 0, fill(12'd0));
      drain_stim();
    end
    stream(600, 80, 0);
  endtask

  // A watched block against the values that the test means it to give. The model's
  // expectation is checked as well, so that a change of stimulus or model cannot
  // move the test off the values it was written for.
  function automatic void check_watched(longint index, lane_vec_t want, string what);
    logic [111:0] want_data;
    for (int k = 0; k < 8; k++) begin
      want_data[14 * k +: 14] = 14'(want[k]);
    end
    if (!watch_expected.exists(index)) begin
      fail($sformatf("clamp: block %0d (%s) never reached the outputs", index, what));
      return;
    end
    if (watch_expected[index] != want_data) begin
      fail($sformatf("clamp: the model gives block %0d (%s) other values than the test intends:%s",
                     index, what, slot_diff(want_data, watch_expected[index])));
    end
    if (watch_observed[index] != want_data) begin
      fail($sformatf("clamp: out_data of block %0d (%s):%s", index, what, slot_diff(want_data, watch_observed[index])));
    end
    watch_checked++;
  endfunction

  // one bin of the shadow set in both halves of every lane
  task automatic write_bin_rows(input int bin, input logic [27:0] value);
    for (int lane = 0; lane < 8; lane++) begin
      for (int half = 0; half < 2; half++) begin
        write_reg(A_COEF | 10'(lane << 6) | 10'(half << 5) | 10'(bin), {4'd0, value});
      end
    end
  endtask

  // ECO 2 output clamp at its edges, and the metal revision in ID. Without +eco2=1 the
  // level has no clamp, so the run stops with an error instead of checking anything.
  task automatic test_clamp();
    logic [31:0] got;
    bit aborted;
    int errors_before;
    longint first;
    logic [95:0] data;
    lane_vec_t want;
    logic [27:0] residue;
    longint steps [$];
    longint results [$];

    if (eco2 == 0) begin
      $error("test clamp needs +eco2=1: only the ECO 2 level has the output clamp");
      fail("test clamp run without +eco2=1");
      return;
    end
    errors_before = errors;

    // identifier
    port_access(0, A_ID, '0, got, aborted);
    if (got !== ID_ECO2) begin
      fail($sformatf("clamp: ID reads %h, expected %h", got, ID_ECO2));
    end

    // Set 1 takes r = V in bins 15 and 16 (a = 0, g = 0.25) and no history, so that
    // corrected outputs are z = x14 - V exactly. Set 0 has no residue and the
    // history of the clipping example.
    residue = {field_of(ONE / 4), field_of(0)};
    write_bin_rows(0, '0);
    write_bin_rows(15, residue);
    write_bin_rows(16, residue);
    write_bin_rows(31, '0);
    swap_to(1);
    write_bin_rows(14, '0);
    write_bin_rows(16, '0);
    write_bin_rows(17, '0);
    for (int p = 0; p < 16; p++) begin
      write_reg(A_HIST + 10'(p), {18'd0, field_of((p % 8 == 0) ? -ONE / 2 : -ONE)});
    end

    // uncorrected: -2048 in every slot, then -8192 + 2^j for j = 2 to 12 in every slot
    set_ctrl(0, 8'h00);
    first = gidx;
    watch_from = first;
    watch_to = first + 12;
    send(1, 0, fill(12'h800));
    for (int i = 0; i < 11; i++) begin
      for (int k = 0; k < 8; k++) begin
        data[12 * k +: 12] = 12'(-2048 + (1 << ((i + k) % 11)));
      end
      send(1, i % 2 == 0, data);
    end
    drain_stim();
    wait_core(QUIET_CYCLES);
    want = '{default: -8191};
    check_watched(first, want, "-2048 uncorrected");
    for (int i = 0; i < 11; i++) begin
      for (int k = 0; k < 8; k++) begin
        want[k] = -8192 + (longint'(4) << ((i + k) % 11));
      end
      check_watched(first + 1 + i, want, "-8192 + 2^j uncorrected");
    end

    // Corrected, one sample per block in every slot, halves alternating: each step is
    // (x, expected y) with y = sat14(4x - V), V being the phase's sample two blocks back.
    steps = '{-1, -2, -2048, -2048, -2, -1, -2048, -2048, 5, -4, -2048, 2047, -3, 0, 2047, -2048, 0};
    results = '{-4, -8, -8191, -8190, -8, -4, -8190, -8191, 20, -16, -8191, 8191, -12, 0, 8191, -8191, 0};
    set_ctrl(1, 8'h00);
    first = gidx;
    watch_from = first;
    watch_to = first + steps.size();
    foreach (steps[i]) begin
      send(1, i % 2, fill(12'(steps[i])));
    end
    drain_stim();
    wait_core(QUIET_CYCLES);
    foreach (results[i]) begin
      for (int k = 0; k < 8; k++) begin
        want[k] = results[i];
      end
      check_watched(first + i, want, $sformatf("x = %0d corrected", steps[i]));
    end

    // clipping example of the look-ahead, and its mirror, where Y[1] = -8192 leaves
    // as -8191 and still carries as -8192 into the next block
    swap_to(0);
    for (int sign = 1; sign >= -1; sign -= 2) begin
      set_ctrl(0, 8'h00);
      set_ctrl(1, 8'h00);
      first = gidx;
      watch_from = first;
      watch_to = first + 3;
      send(1, 0, fill(12'(sign * 250)));
      send(1, 1, lane_data(12'(sign * 188), 12'(sign * 187)));
      send(1, 0, fill(12'd0));
      send(1, 1, fill(12'd0));
      drain_stim();
      wait_core(QUIET_CYCLES);
      for (int k = 0; k < 8; k++) begin
        want[k] = sign * 1000 * (k + 1);
      end
      check_watched(first, want, "clipping example, block 0");
      want = '{4752, 5504, 6256, 7008, 7756, 8191, 8191, 8191};
      if (sign < 0) begin
        want = '{-4752, -5504, -6256, -7008, -7756, -8191, -8191, -8191};
      end
      check_watched(first + 1, want, "clipping example, block 1");
      for (int k = 0; k < 7; k++) begin
        want[k] = sign * 4096;
      end
      want[7] = sign * 5000;
      check_watched(first + 2, want, "clipping example, block 2");
    end
    watch_to = watch_from;
    note($sformatf("clamp: %0d blocks checked against their intended values", watch_checked));

    if (errors != errors_before) begin
      $error("clamp: %0d checks failed", errors - errors_before);
    end
  endtask

  // accumulator forwarding, halt, read, clear and resume
  task automatic test_adapt();
    logic [31:0] bin_mask;
    bit h;
    bin_mask = '0;
    bin_mask[0] = 1;
    bin_mask[15] = 1;
    bin_mask[31] = 1;
    data_mode = DATA_BINS;
    bin_lo = 16;
    bin_hi = 16;
    load_rows(PROF_MILD, bin_mask, 8'hff);
    load_hist(PROF_MILD);
    swap_to(1);
    clear_lanes(8'hff);
    set_ctrl(1, 8'hff);

    // rows 0 and 63 in use: phase p in bin 0 and phase p + 8 in bin 31
    drain_stim();
    h = gen_half;
    send(1, 0, fill(12'h800));
    send(1, 1, fill(12'h7ff));
    send(1, 0, make_data());
    send(1, 1, make_data());
    drain_stim();

    // one row per half, hit at every distance and across gaps
    for (int gap = 0; gap < 6; gap++) begin
      send(1, 0, make_data());
      repeat (gap) send(0, 0, '0);
      send(1, 1, make_data());
      send(1, 0, make_data());
      send(1, 0, make_data());
      repeat (gap) send(0, 1, '1);
      send(1, 0, make_data());
      send(1, 1, make_data());
      repeat (gap % 3) send(0, 0, '0);
      send(1, 1, make_data());
    end
    drain_stim();

    // random distances over two bin_mask per half
    bin_lo = 15;
    stream(1500, 50, 30);

    // lanes 0 to 3 halt, the others keep running
    set_ctrl(1, 8'hf0);
    start_stream(60, 20);
    wait_core(100);
    check_reg(A_STATUS, "lanes 0 to 3 halted");
    for (int lane = 0; lane < 4; lane++) begin
      check_acc(lane, 0, "bin 0");
      check_acc(lane, 63, "bin 31");
      check_used_rows(lane, 6, "after the halt");
    end

    // a running lane: completes at once with zero data and ACCESS_ERROR
    check_acc(5, 16, "running lane");
    check_reg(A_FLAGS, "after an access to a running lane");
    write_reg(A_FLAGS, 32'h0000_0002);
    check_reg(A_FLAGS, "after clearing ACCESS_ERROR");

    // a clear that names a running lane clears no lane
    clear_lanes(8'h21);
    check_reg(A_FLAGS, "after a clear naming a running lane");
    check_acc(0, 16, "after the refused clear");
    write_reg(A_FLAGS, 32'h0000_0002);

    // halted lanes cleared, then resumed with nothing left over
    clear_lanes(8'h0f);
    for (int lane = 0; lane < 4; lane++) begin
      check_acc(lane, 0, "after the clear");
      check_acc(lane, 63, "after the clear");
      check_acc(lane, 16, "after the clear");
      check_acc(lane, 48, "after the clear");
    end
    stream_on = 0;
    set_ctrl(1, 8'hff);
    stream(600, 55, 30);

    // halts with updates in flight, each followed at once by a clear; the
    // drained writes must not land over the cleared rows after the resume
    for (int i = 0; i < 4; i++) begin
      logic [7:0] lanes;
      lanes = 8'h11 << i;
      start_stream(85, 25);
      wait_core(150 + 13 * i);
      set_run_live(~lanes);
      clear_lanes(lanes);
      check_acc(i, 16, "cleared after a halt in traffic");
      check_acc(i + 4, 48, "cleared after a halt in traffic");
      set_ctrl(1, 8'hff);
      stream(200, 85, 25);
      set_ctrl(1, 8'h00);
      check_acc(i, 16, "resumed after a clear");
      check_acc(i, 48, "resumed after a clear");
      check_acc(i + 4, 15, "resumed after a clear");
      check_acc(i + 4, 47, "resumed after a clear");
      set_ctrl(1, 8'hff);
    end

    // accesses right after a halt wait until the lane has halted
    set_ctrl(1, 8'h7f);
    clear_lanes(8'h80);
    check_acc(7, 16, "cleared while halting");
    stream(300, 70, 10);
    set_ctrl(1, 8'h00);
    write_reg(A_ACC_SEL, {23'd0, 3'd6, 6'd16});
    check_reg(A_ACC_POLE, "read while halting");
    check_reg(A_ACC_GAIN, "read while halting");
    check_reg(A_ACC_COUNT, "read while halting");
    for (int lane = 0; lane < 8; lane++) begin
      check_used_rows(lane, 4, "at the end");
    end
    check_reg(A_FLAGS, "at the end");
  endtask

  // hit counts stop at 65,535 and the row freezes
  task automatic test_saturate();
    int total;
    total = (run_cycles > 0) ? run_cycles : 65600;
    for (int k = 0; k < 8; k++) begin
      const_data[12 * k +: 12] = 12'(k * 128 + 3 + 9 * k);
    end
    data_mode = DATA_CONST;
    load_rows(PROF_MILD, bin_range(16, 23), 8'hff);
    load_hist(PROF_MILD);
    swap_to(1);
    clear_lanes(8'hff);
    set_ctrl(1, 8'h3f);
    gen_half = 0;
    stream(total - 2000, 100, 100);
    set_ctrl(1, 8'h7f);
    stream(2000, 100, 100);
    check_reg(A_FLAGS, "after the long run");
    set_ctrl(1, 8'h00);
    for (int lane = 0; lane < 8; lane++) begin
      check_acc(lane, 16 + lane, "after the long run");
    end
    check_acc(3, 16, "first block of the lane");

    // the flag stays until written with one, and dropped updates set it again
    write_reg(A_FLAGS, 32'h0000_0700);
    check_reg(A_FLAGS, "after clearing HIT_SAT of lanes 0 to 2");
    set_ctrl(1, 8'h03);
    stream(200, 100, 100);
    check_reg(A_FLAGS, "after more updates of saturated rows");

    // clearing the rows leaves the flag
    set_ctrl(1, 8'h02);
    clear_lanes(8'h01);
    check_reg(A_FLAGS, "after a clear");
    set_ctrl(1, 8'h03);
    stream(100, 100, 100);
    set_ctrl(1, 8'h00);
    check_reg(A_FLAGS, "at the end");
    check_acc(0, 16, "cleared and reused");
    check_acc(1, 17, "still frozen");
  endtask

  // Register port resets in a swap request and in a shadow write that waits
  // for a swap, with the request held across the reset or dropped and retried.
  task automatic port_resets_in_swaps();
    logic [31:0] got;
    logic [31:0] rd;
    bit aborted;

    // register port reset during a swap request, held or retried
    for (int i = 0; i < 8; i++) begin
      bit to;
      bit drop;
      to = !sw_q;
      drop = i % 2;
      swap_command(to);
      fork
        port_access(1, A_SWAP, {31'd0, to}, rd, aborted);
        begin
          wait_reg(i / 2);
          if (drop) begin
            m_abandon = 1;
          end
          pulse_reg_reset(2);
        end
      join
      if (aborted) begin
        write_reg(A_SWAP, {31'd0, to});
      end else begin
        after_write(A_SWAP, {31'd0, to});
      end
      await_swap();
      check_reg(A_SWAP, "after a reset in a swap request");
      wait_core(150);
    end

    // register port reset while a shadow write waits for a swap
    for (int i = 0; i < 6; i++) begin
      logic [9:0] addr;
      logic [27:0] value;
      logic [27:0] old;
      bit drop;
      drop = i >= 3;
      addr = A_COEF | 10'(i << 6) | 10'(16);
      value = coef_value(PROF_WILD);
      write_reg(A_HIST + 10'(i), {18'd0, hist_value(PROF_MIXED)});
      write_reg(A_SWAP, {31'd0, !sw_q});
      old = coef_now[!sw_q][i][16];
      fork
        port_access(1, addr, {4'd0, value}, rd, aborted);
        begin
          wait_reg(1 + i);
          if (drop) begin
            m_abandon = 1;
          end
          pulse_reg_reset(2);
        end
      join
      if (!aborted) begin
        after_write(addr, {4'd0, value});
      end else begin
        check_reg(A_ID, "first access after a reset in a waiting write");
        port_access(0, addr, '0, got, aborted);
        if (got === {4'd0, value}) begin
          after_write(addr, {4'd0, value});
        end else if (got !== {4'd0, old}) begin
          fail($sformatf("row %03h reads %h after an abandoned write of %h over %h", addr, got, value, old));
        end
      end
      check_reg(addr, "after a reset in a waiting write");
      await_swap();
      wait_core(200);
    end
  endtask

  // core and register port resets at every phase
  task automatic test_resets();
    logic [31:0] bin_mask;
    logic [31:0] got;
    logic [31:0] rd;
    bit aborted;
    bin_mask = bin_range(15, 17);
    data_mode = DATA_BINS;
    bin_lo = 15;
    bin_hi = 17;
    load_rows(PROF_MIXED, bin_mask, 8'hff);
    load_hist(PROF_MIXED);
    swap_to(1);
    load_rows(PROF_MIXED, bin_mask, 8'hff);
    load_hist(PROF_MIXED);
    swap_to(0);
    clear_lanes(8'hff);
    set_ctrl(1, 8'hff);
    stream(400, 100, 0);

    // registers away from their reset values
    set_ctrl(1, 8'h7f);
    write_reg(A_ACC_SEL, {23'd0, 3'd3, 6'd16});
    check_acc(7, 16, "before the core reset");
    stream(300, 100, 8);
    check_reg(A_FLAGS, "before the core reset");
    check_reg(A_SWAP_BLOCK, "before the core reset");

    // core reset in mid-traffic, blocks in every cycle up to the first after it
    start_stream(100, 0);
    wait_core(123);
    pulse_core_reset(3);
    wait_core(60);
    check_all_regs("after a core reset");
    stream_on = 0;

    // set 0 is active again with its banks kept and a zero history, and set 1
    // has zero products although its sequencer was idle at the reset
    set_ctrl(1, 8'h00);
    stream(400, 100, 0);
    clear_lanes(8'hff);
    set_ctrl(1, 8'hff);
    stream(300, 80, 0);
    start_stream(90, 0);
    swap_to(1);
    wait_core(300);
    stream_on = 0;

    // core reset at each phase of a register read; the waits start at a
    // falling edge of reg_clk, at any phase of core_clk, and off = 0 pulses
    // the reset from the next quarter point not yet passed
    start_stream(70, 0);
    for (int off = -12; off < 96; off++) begin
      logic [9:0] addr;
      addr = (off % 2 == 0) ? A_ID : A_COEF | 10'((off & 7) << 6) | 10'(16 + 32 * (off & 1));
      if (off < 0) begin
        fork
          pulse_core_reset(16);
          begin
            wait_core(-off);
            check_reg(addr, "request during a core reset");
          end
        join
      end else begin
        fork
          check_reg(addr, $sformatf("core reset %0d cycles into a read", off));
          begin
            wait_core(off);
            pulse_core_reset(2);
          end
        join
      end
      wait_reg(2);
    end
    stream_on = 0;

    // register port reset alone in mid-traffic, and an access right after it
    set_ctrl(1, 8'hff);
    start_stream(100, 0);
    wait_core(150);
    pulse_reg_reset(3);
    check_reg(A_CTRL, "first access after a register port reset");
    check_reg(A_STATUS, "after a register port reset");
    wait_core(100);

    // register port reset at each phase of an access that the master holds
    for (int off = 0; off < 12; off++) begin
      fork
        check_reg((off % 2 == 0) ? A_CTRL : A_ID, $sformatf("register port reset %0d cycles into a read", off));
        begin
          wait_reg(off);
          pulse_reg_reset(2);
        end
      join
    end

    port_resets_in_swaps();
    stream_on = 0;
    set_ctrl(1, 8'h00);
    check_reg(A_FLAGS, "at the end");
    for (int lane = 0; lane < 8; lane++) begin
      check_used_rows(lane, 2, "at the end");
    end
  endtask

  // a random mix of traffic and register work
  task automatic test_random();
    int steps;
    logic [31:0] bin_mask;
    logic [7:0] run;
    int length;
    int percent;
    int lo;
    int hi;
    int phase;
    steps = (run_cycles > 0) ? run_cycles : 140;
    bin_mask = bin_range(12, 19);
    bin_mask[0] = 1;
    bin_mask[31] = 1;
    data_mode = DATA_BINS;
    bin_lo = 12;
    bin_hi = 19;
    load_rows(PROF_MIXED, bin_mask, 8'hff);
    load_hist(PROF_MIXED);
    swap_to(1);
    load_rows(PROF_MIXED, bin_mask, 8'hff);
    load_hist(PROF_MIXED);
    clear_lanes(8'hff);
    set_ctrl(1, 8'hff);
    for (int i = 0; i < steps; i++) begin
      case (test_rng.range(0, 11))
        0, 1: begin
          length = int'(test_rng.range(100, 600));
          percent = int'(test_rng.range(30, 100));
          stream(length, percent, int'(test_rng.range(0, 20)));
        end
        2: begin
          lo = int'(test_rng.range(12, 16));
          hi = int'(test_rng.range(16, 19));
          run = 8'(test_rng.next());
          load_rows(PROF_MIXED, bin_range(lo, hi) | (bin_mask & 32'h8000_0001), run);
          phase = int'(test_rng.range(0, 15));
          write_reg(A_HIST + 10'(phase), {18'd0, hist_value(PROF_MIXED)});
          swap_to(!sw_q);
        end
        3: begin
          start_stream(int'(test_rng.range(50, 100)), 0);
          wait_core(int'(test_rng.range(10, 200)));
          if (test_rng.chance(50)) begin
            phase = int'(test_rng.range(0, 15));
            write_reg(A_HIST + 10'(phase), {18'd0, hist_value(PROF_MIXED)});
          end
          swap_to(!sw_q);
          stream_on = 0;
        end
        4: set_ctrl(!ctrl_q[0], ctrl_q[15:8]);
        5: begin
          run = 8'(test_rng.next());
          set_ctrl(ctrl_q[0], run);
          for (int lane = 0; lane < 8; lane++) begin
            if (!run[lane] && test_rng.chance(40)) begin
              check_used_rows(lane, 2, "random halt");
            end
          end
          if (test_rng.chance(50)) begin
            clear_lanes(~run & 8'(test_rng.next()));
          end
        end
        6: begin
          check_reg(A_FLAGS, "random");
          write_reg(A_FLAGS, 32'(test_rng.next()));
          check_reg(A_FLAGS, "random");
        end
        7: begin
          check_reg(A_BLOCK_COUNT, "random");
          check_reg(A_STATUS, "random");
          check_reg(A_SWAP_BLOCK, "random");
          check_reg(A_CTRL, "random");
        end
        8: begin
          run = ctrl_q[15:8];
          if (run != 0) begin
            write_reg(A_ACC_SEL, 32'(test_rng.next()));
            check_reg(A_ACC_POLE, "random select");
            check_reg(A_ACC_COUNT, "random select");
          end
        end
        10: begin
          start_stream(int'(test_rng.range(50, 100)), 0);
          wait_core(int'(test_rng.range(20, 300)));
          if (test_rng.chance(50)) begin
            pulse_reg_reset(int'(test_rng.range(1, 3)));
          end else begin
            pulse_core_reset(int'(test_rng.range(1, 4)));
            stream_on = 0;
            clear_lanes(8'hff);
            set_ctrl(1, 8'hff);
          end
          stream_on = 0;
        end
        default: begin
          case (test_rng.range(0, 2))
            0: data_mode = DATA_CLIP;
            1: data_mode = DATA_BINS;
            default: begin
              data_mode = DATA_CONST;
              for (int k = 0; k < 8; k++) begin
                const_data[12 * k +: 12] = bin_sample(int'(test_rng.range(12, 19)));
              end
            end
          endcase
        end
      endcase
    end
    set_ctrl(1, 8'h00);
    check_reg(A_FLAGS, "at the end");
    for (int lane = 0; lane < 8; lane++) begin
      check_used_rows(lane, 2, "at the end");
    end
  endtask

  initial begin
    int self_errors;
    errors = 0;
    started = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 0;
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    if (!$value$plusargs("limit_us=%f", limit_us)) begin
      limit_us = 400.0;
    end
    if (!$value$plusargs("eco2=%d", eco2)) begin
      eco2 = 0;
    end

    // bench state, explicitly, for starts from random values
    model = new();
    model.output_clamp = (eco2 != 0);
    stim_rng = new(longint'(seed) * 2 + 1);
    test_rng = new(longint'(seed) * 2 + 2);
    core_rst_n = 0;
    reg_rst_n = 0;
    core_sync = 2'b00;
    reg_sync = 2'b00;
    core_rst_at_edge = 1;
    reg_rst_at_edge = 1;
    core_edge = 0;
    last_seen = 0;
    reg_edge = 0;
    in_valid = 0;
    in_phase = 0;
    in_data = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    events.delete();
    expected.delete();
    observed.delete();
    tag_changes.delete();
    stim_q.delete();
    epoch = 0;
    cur_tag = 0;
    cur_epoch = 0;
    swap_open = 0;
    swap_open_from = 0;
    unknown_seen = 0;
    blk_corr = 0;
    blk_run = '0;
    run_maybe = '0;
    core_in_reset = 1;
    core_checking = 0;
    core_reset_edges = 0;
    first_taken = 0;
    gidx = 0;
    index_base = 0;
    drv_valid = 0;
    drv_half = 0;
    drv_data = '0;
    compared = 0;
    compared_valid = 0;
    shown_from = 0;
    shown_to = 0;
    window_on = 0;
    window_cycles = 0;
    window_valid = 0;
    watch_from = 0;
    watch_to = 0;
    watch_expected.delete();
    watch_observed.delete();
    watch_checked = 0;
    quiet = 0;
    stream_on = 0;
    valid_pct = 100;
    repeat_pct = 0;
    data_mode = DATA_UNIFORM;
    bin_lo = 0;
    bin_hi = 31;
    sine_amp = 1500.0;
    sine_step = 0.0123;
    noise = 40;
    const_data = '0;
    gen_half = 1;
    sine_n = 0;
    m_state = M_IDLE;
    m_issued = 0;
    m_started = 0;
    m_completed = 0;
    m_we = 0;
    m_addr = '0;
    m_wdata = '0;
    m_result = '0;
    m_aborted = 0;
    m_abandon = 0;
    m_wait = 0;
    m_limit = 2000;
    prev_ack = 0;
    held_rdata = '0;
    reg_in_reset = 1;
    reg_checking = 0;
    reg_reset_edges = 0;
    acks = 0;
    ack_latency_min = 1 << 30;
    ack_latency_max = 0;
    m_start_edge = 0;
    m_plain = 0;
    last_ack_edge = -1000;
    reset_since_ack = 1;
    plain_acks = 0;
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 8; k++) begin
        for (int r = 0; r < 64; r++) begin
          coef_now[s][k][r] = '0;
          coef_known[s][k][r] = 0;
        end
      end
    end
    last_hist_edge = -1000;
    run_changed = '0;
    registers_reset();
    last_ctrl_edge = -1000;

    self_errors = self_test();
    if (self_errors != 0) begin
      fail($sformatf("reference model fails %0d hand-worked cases", self_errors));
    end
    if (eco2 != 0) begin
      self_errors = clamp_self_test();
      if (self_errors != 0) begin
        fail($sformatf("reference model fails %0d hand-worked cases of the output clamp", self_errors));
      end
    end

    note($sformatf("test %s seed %0d core_clk %0.6f ns reg_clk %0.3f ns COEF_WIDTH %0d",
                   test_name, seed, core_period, reg_period, W));
    // clear of the falling edge that a four-state start sees at time 0
    #0.1;
    started = 1;
    fork
      begin
        // short sleeps, so that the run ends soon after the clocks stop
        while (running && $realtime < limit_us * 1000.0) begin
          #100;
        end
        if (running) begin
          fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, limit_us));
          $display("BENCH FAIL");
          $finish(0);
        end
      end
    join_none
    bring_up();
    case (test_name)
      "workload": test_workload();
      "control": test_control();
      "registers": test_registers();
      "swap": test_swap();
      "clip": test_clip();
      "adapt": test_adapt();
      "saturate": test_saturate();
      "resets": test_resets();
      "random": test_random();
      "clamp": test_clamp();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
