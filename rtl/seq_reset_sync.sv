// Reset synchronizer: asynchronous assertion, synchronous release
module seq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_n <= stage1;
    end
  end

endmodule
