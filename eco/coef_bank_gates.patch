ECO 1: coefficient bank clock gates. make eco-rtl applies this patch to a copy of rtl/
in build/eco1/rtl; rtl/ itself stays frozen. See eco/README.rst.

--- a/rtl/seq_residue_lane.sv
+++ b/rtl/seq_residue_lane.sv
@@ -157,8 +157,31 @@
   assign bank_b_we = ~read_b & coef_we;
   assign bank_b_addr = read_b ? row_pipe[1] : coef_row;
 
+  // ECO 1: each bank's clock is gated by exactly its own chip enable, so that a
+  // bank is clocked only in the cycles in which its ce_in is high; ce_in stays
+  // connected as before. The test enable is held low: the banks are on no scan
+  // chain and their chip enables are low through shift (scan_en high), so they
+  // need no clock there, and in capture (scan_en low) each gate follows its chip
+  // enable as in function.
+  logic bank_a_clk;
+  logic bank_b_clk;
+
+  seq_clock_gate u_bank_a_gate (
+    .clk    (clk),
+    .en     (bank_a_ce),
+    .test_en(1'b0),
+    .gclk   (bank_a_clk)
+  );
+
+  seq_clock_gate u_bank_b_gate (
+    .clk    (clk),
+    .en     (bank_b_ce),
+    .test_en(1'b0),
+    .gclk   (bank_b_clk)
+  );
+
   seq_sram_64x28 u_bank_a (
-    .clk  (clk),
+    .clk  (bank_a_clk),
     .ce   (bank_a_ce),
     .we   (bank_a_we),
     .addr (bank_a_addr),
@@ -167,7 +190,7 @@
   );
 
   seq_sram_64x28 u_bank_b (
-    .clk  (clk),
+    .clk  (bank_b_clk),
     .ce   (bank_b_ce),
     .we   (bank_b_we),
     .addr (bank_b_addr),
