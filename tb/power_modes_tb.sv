// Activity of the routed netlist in the idle, shift and capture modes, for the power estimate
module power_modes_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real REG_PERIOD = 10.0;
  localparam real TESTER_PERIOD = 10.0;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [31:0] CORR_ONLY = 32'h0000_0001;
  localparam int ACK_WAIT_CYCLES = 40;

  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         in_valid = 0;
  logic         in_phase = 0;
  logic [95:0]  in_data = '0;
  logic         out_valid;
  logic [111:0] out_data;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cardigan_seq dut (.*);

  string mode;
  int seed;
  longint window_from_ps;
  longint window_ps;
  bit functional_clocks = 0;
  real core_period;
  real core_high;
  real core_low;

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  `include "power_banks.svh"

  // functional clocks: core_clk at the grade's period (+period_ns), split into
  // high and low phases as the main bench does, and reg_clk offset as there
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $fatal(1, "POWER no +period_ns for core_clk");
    end
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = $floor((core_period - core_high) * 1000.0 + 0.5) / 1000.0;
    $display("POWER core_clk %0.6f ns (high %0.3f ns, low %0.3f ns)", core_period, core_high, core_low);
    wait (functional_clocks);
    forever begin
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    wait (functional_clocks);
    #0.313;
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = 1;
      #(REG_PERIOD / 2.0) reg_clk = 0;
    end
  end

  // one register access: request at a falling edge, held until the acknowledge
  task automatic access(input bit we, input logic [9:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    for (int cycle = 0; cycle < ACK_WAIT_CYCLES; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        reg_req = 0;
        reg_we = 0;
        return;
      end
    end
    $fatal(1, "POWER no acknowledge for %s of %03h", we ? "write" : "read", addr);
  endtask

  // Every tester input changes 0.5 ns into its cycle, and scan_clk rises at 2.5 ns and
  // falls at 7.5 ns, so that no event sits on a cycle boundary where the window starts.
  // For capture, scan_en returns high 0.5 ns before the cycle ends, so that both of its
  // edges fall in the one-cycle window.
  task automatic tester_cycle(input bit enable, input bit return_high);
    #0.5;
    scan_en = enable;
    for (int chain = 0; chain < 16; chain++) begin
      scan_in[chain] = $urandom_range(1);
    end
    #2.0 scan_clk = 1;
    #5.0 scan_clk = 0;
    if (return_high) begin
      #2.0 scan_en = 1;
      #0.5;
    end else begin
      #2.5;
    end
  endtask

  // The idle set-up ends at an arbitrary time, so its wait is computed, and a
  // wait that is not positive stops the run. The test modes' set-up is whole
  // tester cycles from time 0, which must end exactly at the window start.
  task automatic wait_window();
    real delay_ps;
    if (mode == "idle") begin
      delay_ps = real'(window_from_ps) - $realtime * 1000.0;
      if (delay_ps <= 0.0) begin
        $fatal(1, "POWER %s set-up ran to %0.3f ns, which leaves a wait of %0.0f ps to the window start at %0d ps",
               mode, $realtime, delay_ps, window_from_ps);
      end
      #(delay_ps * 1ps);
    end else if (longint'($realtime * 1000.0) != window_from_ps) begin
      $fatal(1, "POWER %s set-up ended at %0.3f ns, not at the window start at %0d ps", mode, $realtime,
             window_from_ps);
    end
  endtask

  task automatic close_window();
    $display("POWER WINDOW %s from %0d ps to %0d ps", mode, window_from_ps, window_from_ps + window_ps);
    $finish;
  endtask

  initial begin
    logic [31:0] rdata;
    if (!$value$plusargs("mode=%s", mode)) begin
      $fatal(1, "POWER no +mode");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("window_from_ps=%d", window_from_ps) || !$value$plusargs("window_ps=%d", window_ps)) begin
      $fatal(1, "POWER no +window_from_ps or +window_ps");
    end
    if (mode != "idle" && window_ps % longint'(TESTER_PERIOD * 1000.0) != 0) begin
      $fatal(1, "POWER the %s window of %0d ps is no whole number of tester cycles", mode, window_ps);
    end
    if (mode != "idle" && window_from_ps % longint'(TESTER_PERIOD * 1000.0) != 0) begin
      $fatal(1, "POWER the %s window starts at %0d ps, not on a tester cycle", mode, window_from_ps);
    end
    if (mode == "capture" && window_ps != longint'(TESTER_PERIOD * 1000.0)) begin
      $fatal(1, "POWER the capture window must be one tester cycle, not %0d ps", window_ps);
    end
    void'($urandom(seed));
    fill_banks();

    case (mode)
      // Both resets with the clocks running, then CORR_EN alone set, read back, and no
      // further access. Adaptation stays halted as the reset leaves it.
      "idle": begin
        functional_clocks = 1;
        #50;
        core_rst_n = 1;
        reg_rst_n = 1;
        access(1, A_CTRL, CORR_ONLY, rdata);
        access(0, A_CTRL, '0, rdata);
        if (rdata !== CORR_ONLY) begin
          $fatal(1, "POWER CTRL reads %h after the write of %h", rdata, CORR_ONLY);
        end
        wait_window();
        #(window_ps * 1ps);
        close_window();
      end

      // Random scan data on every chain, functional inputs held at one random pattern.
      // The run starts every flip-flop from a random value, so a few shifts before the
      // window stand in for loading the chains.
      "shift", "capture": begin
        core_rst_n = 1;
        reg_rst_n = 1;
        {in_valid, in_phase} = $urandom_range(3);
        in_data = {$urandom(), $urandom(), $urandom()};
        scan_mode = 1;
        scan_en = 1;
        while ($realtime * 1000.0 < real'(window_from_ps)) begin
          tester_cycle(1, 0);
        end
        wait_window();
        if (mode == "shift") begin
          repeat (window_ps / longint'(TESTER_PERIOD * 1000.0)) tester_cycle(1, 0);
        end else begin
          tester_cycle(0, 1);
        end
        close_window();
      end

      default: $fatal(1, "POWER unknown mode %s", mode);
    endcase
  end

endmodule
