// ECO 2 cones, written from the patched copy's logic over the nets that the derivative's
// layout already has, for synthesis onto the spare cells' kinds

// Clamp of one slot from the output registers' inverted outputs (QN). The pin is
// q[0] | (q[13] & ~|q[12:1]) as in the patched top level.
module eco2_clamp_qn (
  input  logic [13:0] qn,
  output logic        y
);
  logic [13:0] q;

  assign q = ~qn;
  assign y = q[0] | (q[13] & ~|q[12:1]);
endmodule

// Identifier revision. The read data register loads the identifier when a command to
// ADDR_ID (0) is launched and is no write. At that address the decode always reports
// ready, so launch is cmd_valid | waiting. Bit 0 of the revision byte falls from 1 to 0
// and bit 1 rises from 0 to 1; all other bits and cycles keep the old next state. Bit 1's
// old next state is taken at the input of the inverter that drives its D pin, which
// saves a level on the coefficient read path through it.
module eco2_id (
  input  logic [9:0] addr_qn,
  input  logic       we_qn,
  input  logic       valid_qn,
  input  logic       waiting_qn,
  input  logic       d0_old,
  input  logic       d1_old_n,
  output logic       d0,
  output logic       d1
);
  logic select_id;

  assign select_id = ~(valid_qn & waiting_qn) & we_qn & (&addr_qn);
  assign d0 = d0_old & ~select_id;
  assign d1 = ~d1_old_n | select_id;
endmodule
