// Scan capture: load every chain, one capture pulse with scan_en low, unload
`timescale 1ns / 1ps

module scan_capture_tb;
  import scan_chains_pkg::*;

  localparam real HALF_PERIOD = 5.0;

  function automatic int longest_chain();
    int longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain();

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic         in_valid;
  logic         in_phase;
  logic [95:0]  in_data;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [141:0] pins [1];

  // scan mode throughout, functional clocks low, resets released
  cardigan_seq dut (
    .core_clk  (1'b0),
    .core_rst_n(1'b1),
    .in_valid  (in_valid),
    .in_phase  (in_phase),
    .in_data   (in_data),
    .out_valid (),
    .out_data  (),
    .reg_clk   (1'b0),
    .reg_rst_n (1'b1),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_state_cells state ();

  logic [CHAINS-1:0] load [SHIFTS];
  logic [CHAINS-1:0] unload [SHIFTS];
  string work;

  initial begin
    if (!$value$plusargs("work=%s", work)) begin
      $fatal(1, "no +work= folder");
    end
    $readmemb({work, "/load.mem"}, load);
    $readmemh({work, "/inputs.mem"}, pins);
    $readmemh({work, "/macros.mem"}, state.words);
    {in_valid, in_phase, in_data, reg_req, reg_we, reg_addr, reg_wdata} = pins[0];

    // load
    for (int shift = 0; shift < SHIFTS; shift++) begin
      scan_in = load[shift];
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    // The banks are idle while scan_en is high, so their read registers are set here.
    state.deposit_macros();
    state.sample_cells();
    $writememb({work, "/capture_loaded.mem"}, state.values);

    // capture
    // The bank clock gates' enables include ~scan_en, so the enables are read
    // once scan_en has fallen, as the gates' latches take them before the pulse.
    scan_en = 1'b0;
    #(HALF_PERIOD / 2);
    state.sample_enables();
    $writememb({work, "/capture_enables.mem"}, state.enables);
    #(HALF_PERIOD - HALF_PERIOD / 2) scan_clk = 1'b1;
    #(HALF_PERIOD) scan_clk = 1'b0;
    state.sample_cells();
    $writememb({work, "/capture_taken.mem"}, state.values);

    // unload, the last flip-flop of each chain first
    scan_en = 1'b1;
    scan_in = '0;
    unload[0] = scan_out;
    for (int shift = 1; shift < SHIFTS; shift++) begin
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
      unload[shift] = scan_out;
    end
    $writememb({work, "/unload.mem"}, unload);

    $display("capture done shifts %0d", SHIFTS);
    $finish;
  end

endmodule
