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
// and bit 1 rises from 0 to 1; all other bits and cycles keep the old next state.
// Bit 0's D pin is driven by an AND-OR cell whose B1 input ends the coefficient read path,
// the register's tightest, so the cone gates that cell's other two load terms at inputs
// with slack to spare (term_a on A2 and A3, term_b on B2) and leaves the D pin alone. Its
// third term holds the register, and a launched command never holds it. Bit 1's old next
// state is taken at the input of the inverter that drives its D pin, which saves a level.
module eco2_id (
  input  logic [9:0] addr_qn,
  input  logic       we_qn,
  input  logic       valid_qn,
  input  logic       waiting_qn,
  input  logic       term_a,
  input  logic       term_b,
  input  logic       d1_old_n,
  output logic       term_a_id,
  output logic       term_b_id,
  output logic       d1
);
  logic select_id;

  assign select_id = ~(valid_qn & waiting_qn) & we_qn & (&addr_qn);
  assign term_a_id = term_a & ~select_id;
  assign term_b_id = term_b & ~select_id;
  assign d1 = ~d1_old_n | select_id;
endmodule
