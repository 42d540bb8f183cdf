// Adaptation lane: sign-sign accumulators of one lane in its own bank.
// An update reads its row, adds in the next cycle and writes in the one
// after, and the two updates ahead of it are forwarded from the write stage
// and from the row written on its own read edge, which the bank still returns
// old. When adaptation stops, the pipeline drains before the lane reports
// halted, and only then may the register port read or clear the bank.
module seq_adapt_lane
  import seq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  output logic        halted,
  input  logic        upd_valid,
  input  logic [5:0]  upd_row,
  input  logic        upd_err_neg,
  input  logic        upd_r_neg,
  input  logic        upd_x_neg,
  output logic        hit_sat,
  input  logic        acc_read,
  input  logic        acc_clear,
  input  logic [5:0]  acc_row,
  output logic        acc_done,
  output logic [63:0] acc_rdata
);

  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;

  logic gclk;
  logic take;
  logic read_start;
  logic clear_start;

  // add stage
  logic                  add_valid;
  logic [ROW_BITS-1:0]   add_row;
  logic                  add_pole_down;
  logic                  add_gain_down;
  logic                  add_match_write;
  logic                  add_match_done;
  logic [63:0]           old_row;
  logic                  saturated;
  logic [ACC_WIDTH-1:0]  new_pole;
  logic [ACC_WIDTH-1:0]  new_gain;
  logic [COUNT_WIDTH-1:0] new_count;

  // write stage
  logic                  write_valid;
  logic [ROW_BITS-1:0]   write_row;
  logic [63:0]           write_data;

  // row written on the previous edge
  logic                  done_valid;
  logic [ROW_BITS-1:0]   done_row;
  logic [63:0]           done_data;

  // register access
  logic                  clearing;
  logic [ROW_BITS-1:0]   clear_row;

  // bank ports
  logic                  bank_rd_en;
  logic [ROW_BITS-1:0]   bank_rd_addr;
  logic [63:0]           bank_rd_data;
  logic                  bank_wr_en;
  logic [ROW_BITS-1:0]   bank_wr_addr;
  logic [63:0]           bank_wr_data;

  assign take = upd_valid & run;
  assign read_start = acc_read & halted;
  assign clear_start = acc_clear & halted;

  // The lane stays clocked until it has halted, which covers every update
  // in flight and the hit_sat pulse of the last one.
  seq_clock_gate u_gate (
    .clk    (clk),
    .en     (rst | run | ~halted | clearing | acc_read | acc_clear | acc_done),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // update pipeline
  always_ff @(posedge gclk) begin
    if (rst) begin
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      done_valid <= 1'b0;
      hit_sat <= 1'b0;
    end else begin
      add_valid <= take;
      write_valid <= add_valid & ~saturated;
      done_valid <= write_valid;
      hit_sat <= add_valid & saturated;
    end
  end

  // Row matches are taken one cycle early, against the two updates ahead,
  // to keep the comparators off the path through the adders.
  always_ff @(posedge gclk) begin
    add_row <= upd_row;
    add_match_write <= upd_row == add_row;
    add_match_done <= upd_row == write_row;
    add_pole_down <= upd_err_neg ^ upd_r_neg;
    add_gain_down <= upd_err_neg ^ upd_x_neg;
    write_row <= add_row;
    write_data <= {new_count, new_gain, new_pole};
    done_row <= write_row;
    done_data <= write_data;
  end

  // newest copy of the row: write stage, then the row written on the read edge
  always_comb begin
    if (write_valid & add_match_write) begin
      old_row = write_data;
    end else if (done_valid & add_match_done) begin
      old_row = done_data;
    end else begin
      old_row = bank_rd_data;
    end
  end

  assign saturated = old_row[63:48] == COUNT_MAX;
  assign new_pole = add_pole_down ? old_row[23:0] - 1'b1 : old_row[23:0] + 1'b1;
  assign new_gain = add_gain_down ? old_row[47:24] - 1'b1 : old_row[47:24] + 1'b1;
  assign new_count = old_row[63:48] + 1'b1;

  // halt once the updates in flight have been written
  always_ff @(posedge gclk) begin
    if (rst) begin
      halted <= 1'b1;
    end else if (run) begin
      halted <= 1'b0;
    end else if (~add_valid & ~write_valid & ~done_valid) begin
      halted <= 1'b1;
    end
  end

  // register access
  always_ff @(posedge gclk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_row <= '0;
      acc_done <= 1'b0;
    end else begin
      acc_done <= read_start | (clearing & (clear_row == '1));
      if (clear_start) begin
        clearing <= 1'b1;
        clear_row <= '0;
      end else if (clearing) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == '1) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  assign acc_rdata = bank_rd_data;

  // bank ports, shut while scan shifts
  assign bank_rd_en = (take | read_start) & ~scan_en;
  assign bank_rd_addr = take ? upd_row : acc_row;
  assign bank_wr_en = (write_valid | clearing) & ~scan_en;
  assign bank_wr_addr = clearing ? clear_row : write_row;
  assign bank_wr_data = clearing ? '0 : write_data;

  seq_sram_2p_64x64 u_bank (
    .clk    (gclk),
    .rd_en  (bank_rd_en),
    .rd_addr(bank_rd_addr),
    .rd_data(bank_rd_data),
    .wr_en  (bank_wr_en),
    .wr_addr(bank_wr_addr),
    .wr_data(bank_wr_data)
  );

endmodule
