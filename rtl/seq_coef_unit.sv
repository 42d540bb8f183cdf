// Coefficient unit: history coefficients and look-ahead products of both sets.
// Register writes go to the shadow set and restart the product sequencer,
// which walks the 16 phases of the shadow set in three cycles each (operand
// load, partial products, then sum, rounding and saturation). The chain
// starts again at the first slot of each half, whose product is the negated
// coefficient alone.
module seq_coef_unit
  import seq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         active_set,
  input  logic                         hist_we,
  input  logic [3:0]                   hist_idx,
  input  logic [13:0]                  hist_wdata,
  output logic [13:0]                  hist_rdata,
  output logic                         seq_busy,
  output logic [PHASES*COEF_WIDTH-1:0] hist0,
  output logic [PHASES*COEF_WIDTH-1:0] hist1,
  output logic [PHASES*COEF_WIDTH-1:0] prod0,
  output logic [PHASES*COEF_WIDTH-1:0] prod1
);

  localparam int W = COEF_WIDTH;
  localparam int LOW = W / 2;
  localparam int HIGH = W - LOW;
  localparam logic signed [W:0] MAX = (W + 1)'(2 ** (W - 1) - 1);
  localparam logic signed [W:0] MIN = -(W + 1)'(2 ** (W - 1));

  logic        gclk;
  logic        shadow;
  logic [3:0]  step;
  logic [1:0]  stage;

  logic [W-1:0] hist_set [2][PHASES];
  logic [W-1:0] prod_set [2][PHASES];

  logic signed [W-1:0]        operand;
  logic signed [W-1:0]        last;
  logic signed [W+LOW:0]      part_low;
  logic signed [W+HIGH-1:0]   part_high;
  logic signed [2*W:0]        product;
  logic signed [2*W:0]        rounded;
  logic signed [W:0]          scaled;
  logic signed [W:0]          negated;
  logic signed [W:0]          choice;
  logic signed [W-1:0]        result;

  assign shadow = ~active_set;

  seq_clock_gate u_gate (
    .clk    (clk),
    .en     (rst | hist_we | seq_busy),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // coefficient sets
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int set = 0; set < 2; set++) begin
        for (int p = 0; p < PHASES; p++) begin
          hist_set[set][p] <= '0;
        end
      end
    end else if (hist_we) begin
      hist_set[shadow][hist_idx] <= hist_wdata[FIELD_WIDTH-1 -: W];
    end
  end

  assign hist_rdata = FIELD_WIDTH'(hist_set[shadow][hist_idx]) << (FIELD_WIDTH - W);

  // sequencer control
  always_ff @(posedge gclk) begin
    if (rst) begin
      seq_busy <= 1'b0;
      step <= '0;
      stage <= '0;
    end else if (hist_we) begin
      seq_busy <= 1'b1;
      step <= '0;
      stage <= '0;
    end else if (seq_busy) begin
      if (stage == 2'd2) begin
        stage <= '0;
        step <= step + 4'd1;
        if (step == 4'd15) begin
          seq_busy <= 1'b0;
        end
      end else begin
        stage <= stage + 2'd1;
      end
    end
  end

  // Multiplier in two halves of the previous product, so that the partial
  // products and their sum each fit in one cycle.
  always_ff @(posedge gclk) begin
    if (seq_busy & (stage == 2'd0)) begin
      operand <= hist_set[shadow][step];
    end
    if (seq_busy & (stage == 2'd1)) begin
      part_low <= operand * $signed({1'b0, last[LOW-1:0]});
      part_high <= operand * $signed(last[W-1:LOW]);
    end
  end

  // c_k = sat(rnd(-(h_k * c_(k-1)))), and c_0 = sat(-h_0) at the start of a half
  assign product = (2 * W + 1)'(part_high) * (2 * W + 1)'(2 ** LOW) + (2 * W + 1)'(part_low);
  assign rounded = (2 * W + 1)'(2 ** (W - 2)) - product;
  assign scaled = (W + 1)'(rounded >>> (W - 1));
  assign negated = -(W + 1)'(operand);

  assign choice = (step[2:0] == 3'd0) ? negated : scaled;

  always_comb begin
    if (choice > MAX) begin
      result = MAX[W-1:0];
    end else if (choice < MIN) begin
      result = MIN[W-1:0];
    end else begin
      result = choice[W-1:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      last <= '0;
      for (int set = 0; set < 2; set++) begin
        for (int p = 0; p < PHASES; p++) begin
          prod_set[set][p] <= '0;
        end
      end
    end else if (seq_busy & (stage == 2'd2)) begin
      last <= result;
      prod_set[shadow][step] <= result;
    end
  end

  // packed outputs
  for (genvar p = 0; p < PHASES; p++) begin : g_out
    assign hist0[p*W +: W] = hist_set[0][p];
    assign hist1[p*W +: W] = hist_set[1][p];
    assign prod0[p*W +: W] = prod_set[0][p];
    assign prod1[p*W +: W] = prod_set[1][p];
  end

endmodule
