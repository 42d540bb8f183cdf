// Residue lane: removes the settling residue of one slot (phases k and k+8).
// The previous sample of the phase addresses a row of the coefficient bank
// of the block's set, the gain product g*4V is formed in two stages, and a
// two-register loop computes r = sat14(rnd(a*r_old + g*4V)) with the ring of
// two residue states held in its own two registers. The output is
// z = sat14(x14 - r) together with the signs that adaptation needs.
module seq_residue_lane
  import seq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s_valid,
  input  logic        s_half,
  input  logic        s_tag,
  input  logic        s_corr,
  input  logic [11:0] s_x,
  input  logic [11:0] s_prev,
  output logic        z_valid,
  output logic        z_half,
  output logic        z_tag,
  output logic        z_corr,
  output logic [13:0] z,
  output logic        upd_valid,
  output logic [5:0]  upd_row,
  output logic        upd_err_neg,
  output logic        upd_r_neg,
  output logic        upd_x_neg,
  input  logic        coef_req,
  input  logic        coef_we,
  input  logic        coef_bank,
  input  logic [5:0]  coef_row,
  input  logic [27:0] coef_wdata,
  output logic [27:0] coef_rdata
);

  // arithmetic sizes
  localparam int W = COEF_WIDTH;
  localparam int POLE_DIGITS = (W + 1) / 2;
  localparam int SAMPLE_DIGITS = IN_WIDTH / 2;
  localparam int SUM_WIDTH = W + 15;
  localparam int PRODUCT_WIDTH = SUM_WIDTH - 2;
  localparam int STAGES = 8;
  localparam logic [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(1) << (W - 2);

  // rows left after a level of 3:2 compressors
  function automatic int tree_rows(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // radix-4 Booth digit as {negate, twice, once}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic once;
    logic twice;
    once = bits[1] ^ bits[0];
    twice = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], twice, once};
  endfunction

  // sum of the sign weights of Booth rows whose sign bit is inverted
  function automatic logic [SUM_WIDTH-1:0] row_offset(input int sign_bit, input int rows);
    logic [SUM_WIDTH-1:0] offset;
    offset = '0;
    for (int row = 0; row < rows; row++) begin
      offset = offset + (SUM_WIDTH'(1) << (sign_bit + 2 * row));
    end
    return offset;
  endfunction

  localparam logic [SUM_WIDTH-1:0] BIAS = ROUND - (row_offset(W, SAMPLE_DIGITS) << 2) - row_offset(14, POLE_DIGITS);

  function automatic logic [13:0] saturate(input logic signed [15:0] value);
    logic [13:0] result;
    if (value > 16'sd8191) begin
      result = 14'h1fff;
    end else if (value < -16'sd8192) begin
      result = 14'h2000;
    end else begin
      result = value[13:0];
    end
    return result;
  endfunction

  // block attributes along the lane
  logic [STAGES:1] valid_pipe;
  logic [STAGES:1] corr_pipe;
  logic [STAGES:1] tag_pipe;
  logic [STAGES:1] half_pipe;
  logic [STAGES:1] prev_neg_pipe;
  logic [5:0]      row_pipe [1:STAGES];
  logic [11:0]     sample_pipe [1:STAGES-1];
  logic            read_a;
  logic            read_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      corr_pipe <= '0;
      read_a <= 1'b0;
      read_b <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], s_valid};
      corr_pipe <= {corr_pipe[STAGES-1:1], s_corr};
      read_a <= s_valid & ~s_tag;
      read_b <= s_valid & s_tag;
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[STAGES-1:1], s_tag};
    half_pipe <= {half_pipe[STAGES-1:1], s_half};
    prev_neg_pipe <= {prev_neg_pipe[STAGES-1:1], s_prev[11]};
    row_pipe[1] <= {s_half, ~s_prev[11], s_prev[10:7]};
    sample_pipe[1] <= s_x;
    for (int stage = 2; stage <= STAGES; stage++) begin
      row_pipe[stage] <= row_pipe[stage-1];
    end
    for (int stage = 2; stage < STAGES; stage++) begin
      sample_pipe[stage] <= sample_pipe[stage-1];
    end
  end

  // The data path reads the bank of its set through the registered address.
  // The register port reaches the other bank straight from its request, so
  // its read data is in the capture register two cycles after the request.
  // Should both ever meet on one bank, the data path wins.
  logic        bank_a_ce;
  logic        bank_a_we;
  logic [5:0]  bank_a_addr;
  logic [27:0] bank_a_rdata;
  logic        bank_b_ce;
  logic        bank_b_we;
  logic [5:0]  bank_b_addr;
  logic [27:0] bank_b_rdata;

  assign bank_a_ce = ~scan_en & (read_a | (coef_req & ~coef_bank));
  assign bank_a_we = ~read_a & coef_we;
  assign bank_a_addr = read_a ? row_pipe[1] : coef_row;
  assign bank_b_ce = ~scan_en & (read_b | (coef_req & coef_bank));
  assign bank_b_we = ~read_b & coef_we;
  assign bank_b_addr = read_b ? row_pipe[1] : coef_row;

  seq_sram_64x28 u_bank_a (
    .clk  (clk),
    .ce   (bank_a_ce),
    .we   (bank_a_we),
    .addr (bank_a_addr),
    .wdata(coef_wdata),
    .rdata(bank_a_rdata)
  );

  seq_sram_64x28 u_bank_b (
    .clk  (clk),
    .ce   (bank_b_ce),
    .we   (bank_b_we),
    .addr (bank_b_addr),
    .wdata(coef_wdata),
    .rdata(bank_b_rdata)
  );

  // A macro output holds until its next access, so capturing every cycle
  // keeps the register read data stable until the next access of that bank.
  logic [27:0] capture_a;
  logic [27:0] capture_b;
  logic        register_bank;

  always_ff @(posedge clk) begin
    capture_a <= bank_a_rdata;
    capture_b <= bank_b_rdata;
    if (coef_req) begin
      register_bank <= coef_bank;
    end
  end

  assign coef_rdata = register_bank ? capture_b : capture_a;

  // sample Booth digits
  logic [11:0]                sample_prev_1;
  logic [11:0]                sample_prev_2;
  logic [12:0]                sample_bits_2;
  logic [3*SAMPLE_DIGITS-1:0] sample_digits_3;
  logic [SAMPLE_DIGITS-1:0]   sample_negate_4;

  assign sample_bits_2 = {sample_prev_2, 1'b0};

  always_ff @(posedge clk) begin
    sample_prev_1 <= s_prev;
    sample_prev_2 <= sample_prev_1;
    for (int digit = 0; digit < SAMPLE_DIGITS; digit++) begin
      sample_digits_3[3*digit +: 3] <= booth_digit(sample_bits_2[2*digit +: 3]);
    end
    for (int digit = 0; digit < SAMPLE_DIGITS; digit++) begin
      sample_negate_4[digit] <= sample_digits_3[3*digit + 2];
    end
  end

  // bank mux and coefficient truncation
  logic [27:0]  coef_word;
  logic [W-1:0] pole;
  logic [W-1:0] gain;

  assign coef_word = tag_pipe[3] ? capture_b : capture_a;
  assign pole = coef_word[13 -: W];
  assign gain = coef_word[27 -: W];

  // gain product, first stage: Booth rows reduced to carry-save
  localparam int GAIN_LEVELS = tree_levels(SAMPLE_DIGITS);

  logic [W:0] gain_wide;

  assign gain_wide = {gain[W-1], gain};

  // Each row keeps its own width with the sign bit inverted, and the
  // offset that this adds is taken out with the rounding constant.
  for (genvar level = 0; level <= GAIN_LEVELS; level++) begin : g_gain_tree
    localparam int LEVEL_ROWS = tree_rows(SAMPLE_DIGITS, level);

    logic [PRODUCT_WIDTH-1:0] rows [LEVEL_ROWS];

    if (level == 0) begin : g_booth
      for (genvar digit = 0; digit < SAMPLE_DIGITS; digit++) begin : g_row
        logic       negate;
        logic       twice;
        logic       once;
        logic [W:0] multiple;
        logic [W:0] row;

        assign {negate, twice, once} = sample_digits_3[3*digit +: 3];
        assign multiple = ({(W+1){once}} & gain_wide) | ({(W+1){twice}} & {gain, 1'b0});
        assign row = {~(multiple[W] ^ negate), multiple[W-1:0] ^ {W{negate}}};
        assign rows[digit] = PRODUCT_WIDTH'(row) << (2 * digit);
      end
    end else begin : g_reduce
      localparam int ABOVE = tree_rows(SAMPLE_DIGITS, level - 1);

      for (genvar group = 0; group < ABOVE / 3; group++) begin : g_compress
        logic [PRODUCT_WIDTH-1:0] x;
        logic [PRODUCT_WIDTH-1:0] y;
        logic [PRODUCT_WIDTH-1:0] c;

        assign x = g_gain_tree[level-1].rows[3*group];
        assign y = g_gain_tree[level-1].rows[3*group + 1];
        assign c = g_gain_tree[level-1].rows[3*group + 2];
        assign rows[2*group] = x ^ y ^ c;
        assign rows[2*group + 1] = ((x & y) | (x & c) | (y & c)) << 1;
      end

      for (genvar row = 0; row < ABOVE % 3; row++) begin : g_pass
        assign rows[2*(ABOVE/3) + row] = g_gain_tree[level-1].rows[3*(ABOVE/3) + row];
      end
    end
  end

  logic [PRODUCT_WIDTH-1:0] gain_sum_4;
  logic [PRODUCT_WIDTH-1:0] gain_carry_4;
  logic [W-1:0]             pole_4;

  always_ff @(posedge clk) begin
    gain_sum_4 <= g_gain_tree[GAIN_LEVELS].rows[0];
    gain_carry_4 <= g_gain_tree[GAIN_LEVELS].rows[1];
    pole_4 <= pole;
  end

  // gain product, second stage: carry-propagate, with the Booth negations and
  // row offsets of both products and the rounding constant folded in
  logic [2*POLE_DIGITS-1:0]  pole_even_4;
  logic [2*POLE_DIGITS:0]    pole_bits_4;
  logic [PRODUCT_WIDTH-1:0]  sample_negate_row;
  logic [SUM_WIDTH-1:0]      pole_negate_row;
  logic [SUM_WIDTH-1:0]      gain_term_5;
  logic [3*POLE_DIGITS-1:0]  pole_digits_5;

  assign pole_even_4 = (2*POLE_DIGITS)'(signed'(pole_4));
  assign pole_bits_4 = {pole_even_4, 1'b0};

  always_comb begin
    sample_negate_row = '0;
    for (int digit = 0; digit < SAMPLE_DIGITS; digit++) begin
      sample_negate_row[2*digit] = sample_negate_4[digit];
    end
    pole_negate_row = '0;
    for (int digit = 0; digit < POLE_DIGITS; digit++) begin
      pole_negate_row[2*digit] = pole_even_4[2*digit + 1];
    end
  end

  always_ff @(posedge clk) begin
    gain_term_5 <= {gain_sum_4, 2'b00} + {gain_carry_4, 2'b00} + {sample_negate_row, 2'b00} + pole_negate_row + BIAS;
    for (int digit = 0; digit < POLE_DIGITS; digit++) begin
      pole_digits_5[3*digit +: 3] <= booth_digit(pole_bits_4[2*digit +: 3]);
    end
  end

  // residue loop, stage A: a*r_old plus the gain term in carry-save form
  localparam int LOOP_ROWS = POLE_DIGITS + 1;
  localparam int LOOP_LEVELS = tree_levels(LOOP_ROWS);

  logic [13:0] residue;
  logic [14:0] residue_wide;

  assign residue_wide = {residue[13], residue};

  for (genvar level = 0; level <= LOOP_LEVELS; level++) begin : g_loop_tree
    localparam int LEVEL_ROWS = tree_rows(LOOP_ROWS, level);

    logic [SUM_WIDTH-1:0] rows [LEVEL_ROWS];

    if (level == 0) begin : g_booth
      for (genvar digit = 0; digit < POLE_DIGITS; digit++) begin : g_row
        logic        negate;
        logic        twice;
        logic        once;
        logic [14:0] multiple;
        logic [14:0] row;

        assign {negate, twice, once} = pole_digits_5[3*digit +: 3];
        assign multiple = ({15{once}} & residue_wide) | ({15{twice}} & {residue, 1'b0});
        assign row = {~(multiple[14] ^ negate), multiple[13:0] ^ {14{negate}}};
        assign rows[digit] = SUM_WIDTH'(row) << (2 * digit);
      end

      assign rows[POLE_DIGITS] = gain_term_5;
    end else begin : g_reduce
      localparam int ABOVE = tree_rows(LOOP_ROWS, level - 1);

      for (genvar group = 0; group < ABOVE / 3; group++) begin : g_compress
        logic [SUM_WIDTH-1:0] x;
        logic [SUM_WIDTH-1:0] y;
        logic [SUM_WIDTH-1:0] c;

        assign x = g_loop_tree[level-1].rows[3*group];
        assign y = g_loop_tree[level-1].rows[3*group + 1];
        assign c = g_loop_tree[level-1].rows[3*group + 2];
        assign rows[2*group] = x ^ y ^ c;
        assign rows[2*group + 1] = ((x & y) | (x & c) | (y & c)) << 1;
      end

      for (genvar row = 0; row < ABOVE % 3; row++) begin : g_pass
        assign rows[2*(ABOVE/3) + row] = g_loop_tree[level-1].rows[3*(ABOVE/3) + row];
      end
    end
  end

  // residue loop, stage B: carry-propagate add, rounding shift, saturation
  logic [SUM_WIDTH-1:0] loop_sum;
  logic [SUM_WIDTH-1:0] loop_carry;
  logic [SUM_WIDTH-1:0] loop_total;
  logic [13:0]          residue_next;

  assign loop_total = loop_sum + loop_carry;
  assign residue_next = saturate(signed'(loop_total[SUM_WIDTH-1:W-1]));

  // The two loop registers hold the two ring entries, so both move only on a
  // valid corrected block. A block without correction clears the ring.
  always_ff @(posedge clk) begin
    if (rst || !corr_pipe[5]) begin
      loop_sum <= '0;
      loop_carry <= '0;
      residue <= '0;
    end else if (valid_pipe[5]) begin
      loop_sum <= g_loop_tree[LOOP_LEVELS].rows[0];
      loop_carry <= g_loop_tree[LOOP_LEVELS].rows[1];
      residue <= residue_next;
    end
  end

  // The ring register only takes this block's residue with the next valid
  // block, so the output path copies it in every cycle.
  logic [13:0] residue_7;
  logic        residue_neg_6;
  logic        residue_neg_7;
  logic        residue_neg_8;

  always_ff @(posedge clk) begin
    residue_neg_6 <= residue[13];
    residue_7 <= residue_next;
    residue_neg_7 <= residue_neg_6;
    residue_neg_8 <= residue_neg_7;
  end

  // corrected sample
  logic signed [15:0] difference;

  assign difference = 16'(signed'({sample_pipe[STAGES-1], 2'b00})) - 16'(signed'(residue_7));

  always_ff @(posedge clk) begin
    z <= saturate(difference);
  end

  assign z_valid = valid_pipe[STAGES];
  assign z_half = half_pipe[STAGES];
  assign z_tag = tag_pipe[STAGES];
  assign z_corr = corr_pipe[STAGES];

  assign upd_valid = valid_pipe[STAGES] & corr_pipe[STAGES];
  assign upd_row = row_pipe[STAGES];
  assign upd_err_neg = z[13];
  assign upd_r_neg = residue_neg_8;
  assign upd_x_neg = prev_neg_pipe[STAGES];

endmodule
