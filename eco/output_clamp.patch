--- a/rtl/cardigan_seq.sv
+++ b/rtl/cardigan_seq.sv
@@ -279,6 +279,8 @@
   end
 
   // history inversion and east outputs
+  logic [111:0] out_reg_data;
+
   seq_history u_history (
     .clk      (core_root),
     .rst      (core_rst),
@@ -292,7 +294,20 @@
     .prod0    (prod0),
     .prod1    (prod1),
     .out_valid(out_valid),
-    .out_data (out_data)
+    .out_data (out_reg_data)
   );
 
+  // ECO 2: symmetric output clamp, after the output registers. A slot whose register
+  // holds -8192, which has no 14-bit negation, leaves the block as -8191; 8191 and every
+  // other value pass unchanged. Only each slot's least significant pin changes, and the
+  // output registers, the carry and the look-ahead keep their values.
+  always_comb begin
+    out_data = out_reg_data;
+    for (int slot = 0; slot < LANES; slot++) begin
+      out_data[OUT_WIDTH*slot] = out_reg_data[OUT_WIDTH*slot]
+        | (out_reg_data[OUT_WIDTH*slot + OUT_WIDTH - 1]
+           & ~|out_reg_data[OUT_WIDTH*slot + 1 +: OUT_WIDTH - 2]);
+    end
+  end
+
 endmodule
--- a/rtl/seq_regs.sv
+++ b/rtl/seq_regs.sv
@@ -45,6 +45,8 @@
 );
 
   localparam logic [9:0] ADDR_ID = 10'h000;
+  // ECO 2: the identifier's low byte is the metal revision
+  localparam logic [7:0] METAL_REVISION = 8'h02;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
   localparam logic [9:0] ADDR_STATUS = 10'h002;
   localparam logic [9:0] ADDR_FLAGS = 10'h003;
@@ -212,7 +214,7 @@
       read_value[13:0] = hist_rdata;
     end else begin
       case (cmd_addr)
-        ADDR_ID: read_value = BLOCK_ID;
+        ADDR_ID: read_value = {BLOCK_ID[31:8], METAL_REVISION};
         ADDR_CTRL: read_value = {16'b0, ctrl_adapt_run, 7'b0, ctrl_corr_en};
         ADDR_STATUS: read_value = {16'b0, halted, 5'b0, seq_busy, swap_pending, active_set};
         ADDR_FLAGS: read_value = {16'b0, flag_hit_sat, 6'b0, flag_access_error, flag_repeat_half};
