// Tree root select between the functional and the test clock
module seq_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // test_mode is static during a test, so the mux never switches under a running clock
  assign clk = test_mode ? test_clk : func_clk;

endmodule
