// Coefficient bank clock gates held open from the start, bound into the routed netlist for
// the reference run of power, in either bench
module power_gates_open;

  initial begin
    `include "power_gates_open.svh"
  end

endmodule

bind cardigan_seq power_gates_open power_gates_open ();
