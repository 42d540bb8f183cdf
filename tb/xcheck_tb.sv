// Four-state reset check: no control output or register is unknown after reset
`timescale 1ns/1ps
module xcheck_tb;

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

  always #0.470588 core_clk = ~core_clk;
  always #1.55 reg_clk = ~reg_clk;

  int errors = 0;
  bit watching = 1'b0;
  bit load_banks = 1'b1;

  // unknown outputs
  always @(posedge core_clk) begin
    if (watching) begin
      if ($isunknown({out_valid, out_data, scan_out})) begin
        errors++;
        if (errors < 10) $display("XCHECK unknown core output at %0t: valid=%b data=%h", $time, out_valid, out_data);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (watching) begin
      if ($isunknown({reg_ack, reg_rdata})) begin
        errors++;
        if (errors < 10) $display("XCHECK unknown register output at %0t: ack=%b rdata=%h", $time, reg_ack, reg_rdata);
      end
    end
  end

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles = 0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 20000);
    if (reg_ack !== 1'b1) begin
      $display("XCHECK access to 0x%03h not acknowledged", address);
      errors++;
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
  endtask

  task automatic check_read(input logic [9:0] address);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if ($isunknown(value)) begin
      errors++;
      $display("XCHECK register 0x%03h reads %h", address, value);
    end
  endtask

  logic [31:0] unused;

  initial begin
    if ($test$plusargs("skip_load")) load_banks = 1'b0;

    // both resets, then release
    repeat (20) @(posedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    watching = 1'b1;

    // every register after reset
    for (int address = 0; address < 'h14; address++) begin
      check_read(10'(address));
    end
    for (int phase = 0; phase < 16; phase++) begin
      check_read(10'('h20 + phase));
    end

    // shadow set 1: banks and history, then make it active
    if (load_banks) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int row = 0; row < 64; row++) begin
          access(1'b1, 10'('h200 + lane * 64 + row), 32'((row * 37 + lane * 11) & 32'h0fff_ffff), unused);
        end
      end
    end
    for (int phase = 0; phase < 16; phase++) begin
      access(1'b1, 10'('h20 + phase), 32'((phase * 301) & 32'h1fff), unused);
    end
    access(1'b1, 10'h004, 32'h1, unused);
    access(1'b1, 10'h008, 32'hff, unused);
    access(1'b1, 10'h001, 32'h0000_ff01, unused);

    // random traffic with correction and adaptation on
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge core_clk);
      in_valid = ($urandom_range(0, 7) != 0);
      in_phase = cycle[0];
      for (int slot = 0; slot < 8; slot++) begin
        in_data[12*slot +: 12] = 12'($urandom);
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    repeat (64) @(posedge core_clk);

    // halt, read accumulators, read every register again
    access(1'b1, 10'h001, 32'h0000_0001, unused);
    for (int lane = 0; lane < 8; lane++) begin
      access(1'b1, 10'h010, 32'(lane * 64 + lane), unused);
      check_read(10'h011);
      check_read(10'h012);
      check_read(10'h013);
    end
    for (int address = 0; address < 'h14; address++) begin
      check_read(10'(address));
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown values", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
