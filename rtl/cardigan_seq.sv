// Cardigan-SEQ settling and input-history equalizer, top level
module cardigan_seq
  import seq_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         in_valid,
  input  logic         in_phase,
  input  logic [95:0]  in_data,
  output logic         out_valid,
  output logic [111:0] out_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock roots and resets
  logic core_root;
  logic reg_root;
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic reg_mask_n;
  logic core_rst;
  logic reg_rst;
  logic reg_rst_async;

  seq_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .test_clk (scan_clk),
    .test_mode(scan_mode),
    .clk      (core_root)
  );

  seq_clock_mux u_reg_clock_mux (
    .func_clk (reg_clk),
    .test_clk (scan_clk),
    .test_mode(scan_mode),
    .clk      (reg_root)
  );

  // Each domain's reset is asserted and released on an edge of its clock. The
  // register port's outputs are also masked from the moment reg_rst_n falls.
  seq_reset_sync u_core_reset_sync (
    .clk     (core_root),
    .rst_n_in(core_rst_n),
    .rst_n   (core_rst_n_sync),
    .mask_n  ()
  );

  seq_reset_sync #(.MASK_OUT(1'b1)) u_reg_reset_sync (
    .clk     (reg_root),
    .rst_n_in(reg_rst_n),
    .rst_n   (reg_rst_n_sync),
    .mask_n  (reg_mask_n)
  );

  assign core_rst = ~core_rst_n_sync;
  assign reg_rst = ~reg_rst_n_sync;
  assign reg_rst_async = ~reg_mask_n;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // register port and decode
  logic        cmd_valid;
  logic        cmd_we;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;

  logic        corr_en;
  logic [7:0]  adapt_run;
  logic        swap_set;
  logic        active_set;
  logic        swap_pending;
  logic        old_in_flight;
  logic        seq_busy;
  logic [31:0] block_count;
  logic [31:0] swap_block;
  logic        repeat_half;
  logic [7:0]  halted;
  logic [7:0]  hit_sat;

  logic [7:0]     coef_req;
  logic           coef_we;
  logic           coef_bank;
  logic [5:0]     coef_row;
  logic [27:0]    coef_wdata;
  logic [8*28-1:0] coef_rdata;

  logic        hist_we;
  logic [3:0]  hist_idx;
  logic [13:0] hist_wdata;
  logic [13:0] hist_rdata;

  logic [7:0]      acc_read;
  logic [7:0]      acc_clear;
  logic [5:0]      acc_row;
  logic [7:0]      acc_done;
  logic [8*64-1:0] acc_rdata;

  seq_reg_port u_reg_port (
    .reg_clk  (reg_root),
    .reg_rst  (reg_rst),
    .reg_rst_async(reg_rst_async),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk (core_root),
    .core_rst (core_rst),
    .cmd_valid(cmd_valid),
    .cmd_we   (cmd_we),
    .cmd_addr (cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_done (cmd_done),
    .cmd_rdata(cmd_rdata)
  );

  seq_regs u_regs (
    .clk          (core_root),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_we       (cmd_we),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .corr_en      (corr_en),
    .adapt_run    (adapt_run),
    .swap_set     (swap_set),
    .active_set   (active_set),
    .swap_pending (swap_pending),
    .old_in_flight(old_in_flight),
    .seq_busy     (seq_busy),
    .block_count  (block_count),
    .swap_block   (swap_block),
    .repeat_half  (repeat_half),
    .halted       (halted),
    .hit_sat      (hit_sat),
    .coef_req     (coef_req),
    .coef_we      (coef_we),
    .coef_bank    (coef_bank),
    .coef_row     (coef_row),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .hist_we      (hist_we),
    .hist_idx     (hist_idx),
    .hist_wdata   (hist_wdata),
    .hist_rdata   (hist_rdata),
    .acc_read     (acc_read),
    .acc_clear    (acc_clear),
    .acc_row      (acc_row),
    .acc_done     (acc_done),
    .acc_rdata    (acc_rdata)
  );

  // coefficient sets
  logic [PHASES*COEF_WIDTH-1:0] hist0;
  logic [PHASES*COEF_WIDTH-1:0] hist1;
  logic [PHASES*COEF_WIDTH-1:0] prod0;
  logic [PHASES*COEF_WIDTH-1:0] prod1;

  seq_coef_unit u_coef_unit (
    .clk       (core_root),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .active_set(active_set),
    .hist_we   (hist_we),
    .hist_idx  (hist_idx),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .seq_busy  (seq_busy),
    .hist0     (hist0),
    .hist1     (hist1),
    .prod0     (prod0),
    .prod1     (prod1)
  );

  // input stage
  logic        s_valid;
  logic        s_half;
  logic        s_tag;
  logic        s_corr;
  logic [95:0] s_data;
  logic [95:0] s_prev;

  seq_input_stage u_input_stage (
    .clk          (core_root),
    .rst          (core_rst),
    .in_valid     (in_valid),
    .in_phase     (in_phase),
    .in_data      (in_data),
    .corr_en      (corr_en),
    .swap_set     (swap_set),
    .seq_busy     (seq_busy),
    .active_set   (active_set),
    .swap_pending (swap_pending),
    .old_in_flight(old_in_flight),
    .block_count  (block_count),
    .swap_block   (swap_block),
    .repeat_half  (repeat_half),
    .s_valid      (s_valid),
    .s_half       (s_half),
    .s_tag        (s_tag),
    .s_corr       (s_corr),
    .s_data       (s_data),
    .s_prev       (s_prev)
  );

  // residue and adaptation lanes
  logic [LANES-1:0] z_valid;
  logic [LANES-1:0] z_half;
  logic [LANES-1:0] z_tag;
  logic [LANES-1:0] z_corr;
  logic [111:0]     z_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       upd_valid;
    logic [5:0] upd_row;
    logic       upd_err_neg;
    logic       upd_r_neg;
    logic       upd_x_neg;

    seq_residue_lane u_residue (
      .clk        (core_root),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .s_valid    (s_valid),
      .s_half     (s_half),
      .s_tag      (s_tag),
      .s_corr     (s_corr),
      .s_x        (s_data[12*lane +: 12]),
      .s_prev     (s_prev[12*lane +: 12]),
      .z_valid    (z_valid[lane]),
      .z_half     (z_half[lane]),
      .z_tag      (z_tag[lane]),
      .z_corr     (z_corr[lane]),
      .z          (z_data[14*lane +: 14]),
      .upd_valid  (upd_valid),
      .upd_row    (upd_row),
      .upd_err_neg(upd_err_neg),
      .upd_r_neg  (upd_r_neg),
      .upd_x_neg  (upd_x_neg),
      .coef_req   (coef_req[lane]),
      .coef_we    (coef_we),
      .coef_bank  (coef_bank),
      .coef_row   (coef_row),
      .coef_wdata (coef_wdata),
      .coef_rdata (coef_rdata[28*lane +: 28])
    );

    seq_adapt_lane u_adapt (
      .clk        (core_root),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .run        (adapt_run[lane]),
      .halted     (halted[lane]),
      .upd_valid  (upd_valid),
      .upd_row    (upd_row),
      .upd_err_neg(upd_err_neg),
      .upd_r_neg  (upd_r_neg),
      .upd_x_neg  (upd_x_neg),
      .hit_sat    (hit_sat[lane]),
      .acc_read   (acc_read[lane]),
      .acc_clear  (acc_clear[lane]),
      .acc_row    (acc_row),
      .acc_done   (acc_done[lane]),
      .acc_rdata  (acc_rdata[64*lane +: 64])
    );
  end

  // history inversion and east outputs
  seq_history u_history (
    .clk      (core_root),
    .rst      (core_rst),
    .b_valid  (z_valid[0]),
    .b_half   (z_half[0]),
    .b_tag    (z_tag[0]),
    .b_corr   (z_corr[0]),
    .b_z      (z_data),
    .hist0    (hist0),
    .hist1    (hist1),
    .prod0    (prod0),
    .prod1    (prod1),
    .out_valid(out_valid),
    .out_data (out_data)
  );

endmodule
