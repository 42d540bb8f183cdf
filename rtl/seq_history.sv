// We undo the leak y[t] = z[t] - h*y[t-1] one block of eight samples at a
// time. A feed-forward chain builds f_k = z_k - h_k*f_(k-1) in two cycles a
// step, and the carry Y of slot 7 runs in a two-register loop over every second
// block (Y[b] = G[b] + Q[b]*Y[b-2]). Slots 0 to 6 add Y[b-1] through their
// look-ahead products c_k. Every product is registered as two partial products,
// one for each half of the coefficient, and summed with its rounding in the
// next cycle.
module seq_history
  import seq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         b_valid,
  input  logic                         b_half,
  input  logic                         b_tag,
  input  logic                         b_corr,
  input  logic [111:0]                 b_z,
  input  logic [PHASES*COEF_WIDTH-1:0] hist0,
  input  logic [PHASES*COEF_WIDTH-1:0] hist1,
  input  logic [PHASES*COEF_WIDTH-1:0] prod0,
  input  logic [PHASES*COEF_WIDTH-1:0] prod1,
  output logic                         out_valid,
  output logic [111:0]                 out_data
);

  // register stages
  localparam int CAPTURE = 1;
  localparam int CHAIN_DONE = 2 * LANES - 1;
  localparam int FACTOR_DONE = CHAIN_DONE + 1;
  localparam int SUM_DONE = CHAIN_DONE + 2;
  localparam int CARRY_DONE = CHAIN_DONE + 3;
  localparam int RESULT_DONE = CHAIN_DONE + 4;

  // coefficient halves and rounding
  localparam int LOW = COEF_WIDTH / 2;
  localparam int HIGH = COEF_WIDTH - LOW;
  localparam int FRACTION = COEF_WIDTH - 1;
  localparam int HALF_LSB = 2 ** (FRACTION - 1);
  localparam int COEF_MAX = 2 ** (COEF_WIDTH - 1) - 1;
  localparam int SAMPLE_MAX = 2 ** (OUT_WIDTH - 1) - 1;
  localparam int SAMPLE_MIN = -(2 ** (OUT_WIDTH - 1));

  // partial product widths
  localparam int CHAIN_UPPER = HIGH + CHAIN_WIDTH;
  localparam int CHAIN_LOWER = LOW + 1 + CHAIN_WIDTH;
  localparam int SAMPLE_UPPER = HIGH + OUT_WIDTH;
  localparam int SAMPLE_LOWER = LOW + 1 + OUT_WIDTH;
  localparam int FACTOR_UPPER = HIGH + COEF_WIDTH;
  localparam int FACTOR_LOWER = LOW + 1 + COEF_WIDTH;
  localparam int SUM_WIDTH = COEF_WIDTH + CHAIN_WIDTH + 2;

  // Each stage picks its coefficients from the live sets by the block's tag.
  // This is exact because a set never changes while blocks with its tag are
  // in flight.
  function automatic logic signed [COEF_WIDTH-1:0] coefficient(
    input logic [PHASES*COEF_WIDTH-1:0] set0,
    input logic [PHASES*COEF_WIDTH-1:0] set1,
    input logic                         tag,
    input logic                         half,
    input int                           slot
  );
    logic [PHASES*COEF_WIDTH-1:0] set;
    set = tag ? set1 : set0;
    return set[(LANES * half + slot) * COEF_WIDTH +: COEF_WIDTH];
  endfunction

  // The rounding shift is taken after the addend is added, which gives the
  // same result as rnd() alone and needs one carry chain instead of two.

  // addend + rnd(upper * 2^LOW + lower)
  function automatic logic signed [CHAIN_WIDTH+1:0] add_rounded(
    input logic signed [CHAIN_WIDTH:0]   addend,
    input logic signed [CHAIN_UPPER-1:0] upper,
    input logic signed [CHAIN_LOWER-1:0] lower
  );
    logic signed [SUM_WIDTH-1:0] total;
    total = (addend <<< FRACTION) + (upper <<< LOW) + lower + HALF_LSB;
    return total >>> FRACTION;
  endfunction

  // minuend - rnd(upper * 2^LOW + lower)
  function automatic logic signed [CHAIN_WIDTH:0] subtract_rounded(
    input logic signed [OUT_WIDTH-1:0]   minuend,
    input logic signed [CHAIN_UPPER-1:0] upper,
    input logic signed [CHAIN_LOWER-1:0] lower
  );
    logic signed [SUM_WIDTH-1:0] total;
    total = (minuend <<< FRACTION) - (upper <<< LOW) - lower + (HALF_LSB - 1);
    return total >>> FRACTION;
  endfunction

  function automatic logic signed [OUT_WIDTH-1:0] clip_sample(
    input logic signed [CHAIN_WIDTH+1:0] value
  );
    if (value > SAMPLE_MAX) begin
      return OUT_WIDTH'(SAMPLE_MAX);
    end
    if (value < SAMPLE_MIN) begin
      return OUT_WIDTH'(SAMPLE_MIN);
    end
    return value[OUT_WIDTH-1:0];
  endfunction

  // A product of two coefficients reaches 1 only for -1 times -1 and never
  // goes below -1, so only the top needs clipping.
  function automatic logic signed [COEF_WIDTH-1:0] clip_factor(
    input logic signed [CHAIN_WIDTH+1:0] value
  );
    if (value > COEF_MAX) begin
      return COEF_WIDTH'(COEF_MAX);
    end
    return value[COEF_WIDTH-1:0];
  endfunction

  // block attributes, with the ports as stage 0
  logic [RESULT_DONE:CAPTURE] valid_line;
  logic [CARRY_DONE:CAPTURE] corr_line;
  logic [FACTOR_DONE:CAPTURE] tag_line;
  logic [FACTOR_DONE:CAPTURE] half_line;
  logic [RESULT_DONE:0] valid_at;
  logic [CARRY_DONE:0] corr_at;
  logic [FACTOR_DONE:0] tag_at;
  logic [FACTOR_DONE:0] half_at;

  assign valid_at = {valid_line, b_valid};
  assign corr_at = {corr_line, b_corr};
  assign tag_at = {tag_line, b_tag};
  assign half_at = {half_line, b_half};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
      corr_line <= '0;
    end else begin
      valid_line <= valid_at[RESULT_DONE-1:0];
      corr_line <= corr_at[CARRY_DONE-1:0];
    end
  end

  always_ff @(posedge clk) begin
    tag_line <= tag_at[FACTOR_DONE-1:0];
    half_line <= half_at[FACTOR_DONE-1:0];
  end

  // f_k as each step hands it on, and f_k when the carry is ready
  logic signed [CHAIN_WIDTH-1:0] chain_value [LANES];
  logic signed [CHAIN_WIDTH-1:0] settled [LANES-1];
  logic signed [CHAIN_WIDTH-1:0] last_value;

  // carry loop and outputs
  logic signed [OUT_WIDTH-1:0] carry;
  logic signed [OUT_WIDTH-1:0] result [LANES];

  // feed-forward chain and corrections
  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    localparam int DONE = 2 * slot + 1;
    localparam int LAST = (slot == LANES - 1) ? FACTOR_DONE : CARRY_DONE;
    localparam int WIDTH = (slot == 0) ? OUT_WIDTH : CHAIN_WIDTH;

    logic signed [WIDTH-1:0] value_next;
    logic signed [WIDTH-1:0] value_line [DONE:LAST];

    if (slot == 0) begin : g_first
      assign value_next = b_z[OUT_WIDTH-1:0];
    end else begin : g_step
      localparam int PICK = DONE - 2;

      logic signed [OUT_WIDTH-1:0] sample_line [CAPTURE:DONE-1];
      logic signed [COEF_WIDTH-1:0] weight;
      logic signed [CHAIN_UPPER-1:0] upper;
      logic signed [CHAIN_LOWER-1:0] lower;

      always_ff @(posedge clk) begin
        sample_line[CAPTURE] <= b_z[OUT_WIDTH*slot +: OUT_WIDTH];
        for (int stage = CAPTURE + 1; stage < DONE; stage++) begin
          sample_line[stage] <= sample_line[stage-1];
        end

        // Blocks without correction run with h = 0, so that f_k = z_k.
        if (corr_at[PICK-1]) begin
          weight <= coefficient(hist0, hist1, tag_at[PICK-1], half_at[PICK-1], slot);
        end else begin
          weight <= '0;
        end

        upper <= $signed(weight[COEF_WIDTH-1:LOW]) * chain_value[slot-1];
        lower <= $signed({1'b0, weight[LOW-1:0]}) * chain_value[slot-1];
      end

      assign value_next = subtract_rounded(sample_line[DONE-1], upper, lower);
    end

    always_ff @(posedge clk) begin
      value_line[DONE] <= value_next;
      for (int stage = DONE + 1; stage <= LAST; stage++) begin
        value_line[stage] <= value_line[stage-1];
      end
    end

    assign chain_value[slot] = CHAIN_WIDTH'(value_line[DONE]);

    if (slot < LANES - 1) begin : g_correction
      logic signed [COEF_WIDTH-1:0] product;
      logic signed [SAMPLE_UPPER-1:0] upper;
      logic signed [SAMPLE_LOWER-1:0] lower;
      logic signed [OUT_WIDTH-1:0] corrected;

      assign settled[slot] = CHAIN_WIDTH'(value_line[CARRY_DONE]);

      always_ff @(posedge clk) begin
        // Blocks without correction take c_k = 0 and pass f_k = z_k.
        if (corr_at[FACTOR_DONE]) begin
          product <= coefficient(prod0, prod1, tag_at[FACTOR_DONE], half_at[FACTOR_DONE], slot);
        end else begin
          product <= '0;
        end

        upper <= $signed(product[COEF_WIDTH-1:LOW]) * carry;
        lower <= $signed({1'b0, product[LOW-1:0]}) * carry;

        corrected <= clip_sample(add_rounded(settled[slot], upper, lower));
      end

      assign result[slot] = corrected;
    end else begin : g_last
      assign last_value = value_line[FACTOR_DONE];
    end
  end

  // f_7 of the block before, as it passes it on
  logic signed [CHAIN_WIDTH-1:0] last_passed;
  logic signed [OUT_WIDTH-1:0] bypass_line [SUM_DONE:CARRY_DONE];

  assign last_passed = (valid_at[FACTOR_DONE] && corr_at[FACTOR_DONE]) ? last_value : '0;

  always_ff @(posedge clk) begin
    bypass_line[SUM_DONE] <= last_value[OUT_WIDTH-1:0];
    bypass_line[CARRY_DONE] <= bypass_line[SUM_DONE];
  end

  // carry factor M, picked as the block leaves the chain
  logic signed [COEF_WIDTH-1:0] factor_line [CHAIN_DONE-1:CHAIN_DONE];

  always_ff @(posedge clk) begin
    factor_line[CHAIN_DONE-1] <= coefficient(prod0, prod1, tag_at[CHAIN_DONE-2], half_at[CHAIN_DONE-2], LANES - 1);
    factor_line[CHAIN_DONE] <= factor_line[CHAIN_DONE-1];
  end

  // Q = M[b] * M[b-1]
  logic signed [FACTOR_UPPER-1:0] factor_upper;
  logic signed [FACTOR_LOWER-1:0] factor_lower;
  logic signed [COEF_WIDTH-1:0] lookahead_factor;

  always_ff @(posedge clk) begin
    factor_upper <= $signed(factor_line[CHAIN_DONE-1][COEF_WIDTH-1:LOW]) * factor_line[CHAIN_DONE];
    factor_lower <= $signed({1'b0, factor_line[CHAIN_DONE-1][LOW-1:0]}) * factor_line[CHAIN_DONE];

    // After a hold the block before passes M = 1, and after a block
    // without correction it passes M = 0.
    if (!corr_at[FACTOR_DONE]) begin
      lookahead_factor <= '0;
    end else if (!valid_at[FACTOR_DONE]) begin
      lookahead_factor <= factor_line[CHAIN_DONE];
    end else begin
      lookahead_factor <= clip_factor(add_rounded('0, factor_upper, factor_lower));
    end
  end

  // G = f_7[b] + M[b] * f_7[b-1]
  logic signed [CHAIN_UPPER-1:0] sum_upper;
  logic signed [CHAIN_LOWER-1:0] sum_lower;
  logic signed [CHAIN_WIDTH:0] lookahead_sum;

  always_ff @(posedge clk) begin
    sum_upper <= $signed(factor_line[CHAIN_DONE][COEF_WIDTH-1:LOW]) * last_passed;
    sum_lower <= $signed({1'b0, factor_line[CHAIN_DONE][LOW-1:0]}) * last_passed;

    lookahead_sum <= add_rounded(last_value, sum_upper, sum_lower);
  end

  // Y[b] = G[b] + Q[b] * Y[b-2]
  logic signed [SAMPLE_UPPER-1:0] carry_upper;
  logic signed [SAMPLE_LOWER-1:0] carry_lower;

  always_ff @(posedge clk) begin
    carry_upper <= $signed(lookahead_factor[COEF_WIDTH-1:LOW]) * carry;
    carry_lower <= $signed({1'b0, lookahead_factor[LOW-1:0]}) * carry;
  end

  always_ff @(posedge clk) begin
    if (rst || !corr_at[SUM_DONE]) begin
      carry <= '0;
    end else if (valid_at[SUM_DONE]) begin
      carry <= clip_sample(add_rounded(lookahead_sum, carry_upper, carry_lower));
    end
  end

  // y_7 is the carry, or z_7 when the block is not corrected
  logic signed [OUT_WIDTH-1:0] last_result;

  always_ff @(posedge clk) begin
    if (corr_at[CARRY_DONE]) begin
      last_result <= carry;
    end else begin
      last_result <= bypass_line[CARRY_DONE];
    end
  end

  assign result[LANES-1] = last_result;

  // output registers
  logic         out_valid_q;
  logic [111:0] out_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= valid_at[RESULT_DONE];
      if (valid_at[RESULT_DONE]) begin
        for (int slot = 0; slot < LANES; slot++) begin
          out_data_q[OUT_WIDTH*slot +: OUT_WIDTH] <= result[slot];
        end
      end
    end
  end

  // The reset rises on a core_clk edge, one edge ahead of the synchronous
  // clear, so the outputs are masked with it to read zero from that edge on.
  assign out_valid = out_valid_q & ~rst;
  assign out_data = out_data_q & {112{~rst}};

endmodule
