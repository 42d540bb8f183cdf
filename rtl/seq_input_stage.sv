// Input stage: west-edge port registers, block attributes and phase history.
// Every block takes its CORR_EN value and the active set as it enters, and
// the active set flips on the first cycle in which a swap is pending and the
// product sequencer is idle. The second stage keeps the last raw sample of
// each phase, so each lane gets both its new sample and the previous sample
// of the same phase.
module seq_input_stage
  import seq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_phase,
  input  logic [95:0] in_data,
  input  logic        corr_en,
  input  logic        swap_set,
  input  logic        seq_busy,
  output logic        active_set,
  output logic        swap_pending,
  output logic        old_in_flight,
  output logic [31:0] block_count,
  output logic [31:0] swap_block,
  output logic        repeat_half,
  output logic        s_valid,
  output logic        s_half,
  output logic        s_tag,
  output logic        s_corr,
  output logic [95:0] s_data,
  output logic [95:0] s_prev
);

  localparam int DRAIN_WIDTH = $clog2(LATENCY + 1);

  // port registers
  logic        port_valid;
  logic        port_phase;
  logic [95:0] port_data;
  logic        port_corr;
  logic        port_reset;

  // The ports go straight into flip-flops. A block sampled while the reset is
  // high is dropped one stage later through port_reset.
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_phase <= in_phase;
    port_data <= in_data;
    port_corr <= corr_en;
    port_reset <= rst;
  end

  // swap control
  logic                   swap_take;
  logic [DRAIN_WIDTH-1:0] drain_count;

  assign swap_pending = swap_set ^ active_set;
  assign swap_take = swap_pending & ~seq_busy;
  assign old_in_flight = |drain_count;

  // block attributes
  logic        taken;
  logic        mid_valid;
  logic        mid_corr;
  logic        mid_half;
  logic        mid_tag;
  logic [95:0] mid_data;
  logic        half_seen;
  logic        last_half;

  assign taken = port_valid & ~port_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_set <= 1'b0;
      drain_count <= '0;
      swap_block <= '0;
      block_count <= '0;
      repeat_half <= 1'b0;
      half_seen <= 1'b0;
      last_half <= 1'b0;
      mid_valid <= 1'b0;
      mid_corr <= 1'b0;
    end else begin
      if (swap_take) begin
        active_set <= swap_set;
        drain_count <= DRAIN_WIDTH'(LATENCY);
      end else if (old_in_flight) begin
        drain_count <= drain_count - 1'b1;
      end

      // The block in the port registers on the swap edge still carries the
      // old set, so it counts among the blocks before the swap.
      if (swap_take) begin
        swap_block <= block_count + 32'(taken);
      end

      if (taken) begin
        block_count <= block_count + 1'b1;
        last_half <= port_phase;
        half_seen <= 1'b1;
      end
      repeat_half <= taken & half_seen & (port_phase == last_half);

      mid_valid <= taken;
      mid_corr <= port_corr & ~port_reset;
    end
  end

  always_ff @(posedge clk) begin
    mid_half <= port_phase;
    mid_tag <= active_set;
    mid_data <= port_data;
  end

  // previous raw sample of each phase
  logic [IN_WIDTH-1:0] prev_sample [PHASES];

  always_ff @(posedge clk) begin
    if (rst || !mid_corr) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        prev_sample[phase] <= '0;
      end
    end else if (mid_valid) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (mid_half) begin
          prev_sample[slot + LANES] <= mid_data[IN_WIDTH*slot +: IN_WIDTH];
        end else begin
          prev_sample[slot] <= mid_data[IN_WIDTH*slot +: IN_WIDTH];
        end
      end
    end
  end

  // stage outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      s_corr <= 1'b0;
    end else begin
      s_valid <= mid_valid;
      s_corr <= mid_corr;
    end
  end

  always_ff @(posedge clk) begin
    s_half <= mid_half;
    s_tag <= mid_tag;
    s_data <= mid_data;
    for (int slot = 0; slot < LANES; slot++) begin
      if (mid_half) begin
        s_prev[IN_WIDTH*slot +: IN_WIDTH] <= prev_sample[slot + LANES];
      end else begin
        s_prev[IN_WIDTH*slot +: IN_WIDTH] <= prev_sample[slot];
      end
    end
  end

endmodule
