// Functional step of the netlist from a deposited state, the reference for the scan capture
`timescale 1ns / 1ps

module scan_capture_reference_tb;

  localparam real HALF_PERIOD = 5.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  logic         in_valid;
  logic         in_phase;
  logic [95:0]  in_data;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [141:0] pins [1];

  // functional mode, resets released
  cardigan_seq dut (
    .core_clk  (core_clk),
    .core_rst_n(1'b1),
    .in_valid  (in_valid),
    .in_phase  (in_phase),
    .in_data   (in_data),
    .out_valid (),
    .out_data  (),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .scan_clk  (1'b0),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  scan_state_cells state ();
  scan_state_deposit deposit ();

  string work;

  initial begin
    if (!$value$plusargs("work=%s", work)) begin
      $fatal(1, "no +work= folder");
    end
    $readmemh({work, "/inputs.mem"}, pins);
    $readmemh({work, "/macros.mem"}, state.words);
    {in_valid, in_phase, in_data, reg_req, reg_we, reg_addr, reg_wdata} = pins[0];

    // deposited state
    #(HALF_PERIOD);
    $readmemb({work, "/state.mem"}, state.values);
    deposit.deposit_cells();
    state.deposit_macros();
    #(HALF_PERIOD);
    state.sample_cells();
    state.sample_enables();
    $writememb({work, "/reference_loaded.mem"}, state.values);
    $writememb({work, "/reference_enables.mem"}, state.enables);

    // one edge on both functional clocks
    core_clk = 1'b1;
    reg_clk = 1'b1;
    #(HALF_PERIOD);
    core_clk = 1'b0;
    reg_clk = 1'b0;
    #(HALF_PERIOD);
    state.sample_cells();
    $writememb({work, "/reference_taken.mem"}, state.values);

    $display("reference done");
    $finish;
  end

endmodule
