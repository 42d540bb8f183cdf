// Scan shift through every traced chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real HALF_PERIOD = 5.0;
  localparam int EXTRA_SHIFTS = 256;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode, functional clocks held low
  cardigan_seq dut (
    .core_clk  (1'b0),
    .core_rst_n(1'b1),
    .in_valid  (1'b0),
    .in_phase  (1'b0),
    .in_data   ('0),
    .out_valid (),
    .out_data  (),
    .reg_clk   (1'b0),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int longest;
  int shifts;
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      first_wrong[chain] = -1;
    end
    shifts = longest + EXTRA_SHIFTS;
    void'($urandom(1));

    // New bits go in while the clock is low; scan_out is read a half period after each edge.
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && shift >= LENGTH[chain] - 1) begin
          logic expected;
          expected = sent[chain][shift - LENGTH[chain] + 1] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = shift;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d compared %0d wrong %0d first_wrong %0d",
               chain, LENGTH[chain], INVERTED[chain], compared[chain], wrong[chain],
               first_wrong[chain]);
    end
    $display("shifts %0d done", shifts);
    $finish;
  end

endmodule
