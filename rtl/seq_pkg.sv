// Cardigan-SEQ sizes and latencies
package seq_pkg;

  // coefficient width, 10 to 14, chosen after the first synthesis
  parameter int COEF_WIDTH = 14;

  parameter int LANES = 8;
  parameter int PHASES = 16;
  parameter int IN_WIDTH = 12;
  parameter int OUT_WIDTH = 14;
  parameter int FIELD_WIDTH = 14;
  parameter int CHAIN_WIDTH = 18;
  parameter int ROW_BITS = 6;
  parameter int ROWS = 64;
  parameter int ACC_WIDTH = 24;
  parameter int COUNT_WIDTH = 16;

  // pipeline, in core_clk cycles
  parameter int INPUT_LATENCY = 2;
  parameter int LANE_LATENCY = 8;
  parameter int HISTORY_LATENCY = 20;
  parameter int LATENCY = INPUT_LATENCY + LANE_LATENCY + HISTORY_LATENCY;

  parameter logic [31:0] BLOCK_ID = 32'h5345_5101;

endpackage
