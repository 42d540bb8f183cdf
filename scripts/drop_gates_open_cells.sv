// Clock gate cells for sign-off's power and drop with the 16 coefficient bank gates held open.
// Each behaves as its Liberty statetable: the latch takes ENA | SE while CLK is low, and GCLK
// is CLK and the latch. A bank gate's instance also takes its enable as high from the start.
// The instance name tells a bank gate, since sign-off writes the netlist flat with one model
// per instance, and the enable net itself must keep driving the bank's chip enable.
package bank_gate_open;

  function automatic bit held(string path);
    for (int at = 0; at + 29 <= path.len(); at++) begin
      if (path.substr(at, at + 28) inside {"u_residue.u_bank_a_gate.u_icg", "u_residue.u_bank_b_gate.u_icg"}) begin
        $display("POWER bank gate held open: %s", path);
        return 1;
      end
    end
    return 0;
  endfunction

endpackage

module ICGx1_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx2_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx2p67DC_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx3_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx4DC_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx4_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx5_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx5p33DC_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx6p67DC_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx8DC_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx1_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx2_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx2p67DC_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx3_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx4DC_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx4_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx5_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx5p33DC_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx6p67DC_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx8DC_ASAP7_75t_L (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx1_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx2_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx2p67DC_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx3_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx4DC_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx4_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx5_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx5p33DC_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx6p67DC_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule

module ICGx8DC_ASAP7_75t_SL (input wire ENA, input wire SE, input wire CLK, output wire GCLK);
  bit held;
  logic latched;
  initial held = bank_gate_open::held($sformatf("%m"));
  always_latch if (!CLK) latched = ENA | SE | held;
  assign GCLK = CLK & latched;
endmodule
