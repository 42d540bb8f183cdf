// Reset synchronizer. The reset input clears the first stage asynchronously
// and reaches no other register. The domain's reset rst_n is a stage with no
// asynchronous clear, so it is asserted and released on an edge of the
// domain's own clock, and every register of the domain, and every level that
// the other domain reads, sees one value of it at each edge.
//
// With MASK_OUT set, a second stage cleared by the reset input drives mask_n,
// which falls with the input and rises on the second edge after its release,
// for outputs that must read zero from the moment the reset is asserted; rst_n
// then follows mask_n one edge later. Without it, rst_n follows the first
// stage and mask_n equals rst_n.
module seq_reset_sync #(
  parameter bit MASK_OUT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n,
  output logic mask_n
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  if (MASK_OUT) begin : g_mask
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage2 <= 1'b0;
      end else begin
        stage2 <= stage1;
      end
    end

    always_ff @(posedge clk) begin
      rst_n <= stage2;
    end

    assign mask_n = stage2;
  end else begin : g_plain
    always_ff @(posedge clk) begin
      rst_n <= stage1;
    end

    assign mask_n = rst_n;
  end

endmodule
