diff -ruN a/rtl/ink_limiter.sv b/rtl/ink_limiter.sv
--- a/rtl/ink_limiter.sv
+++ b/rtl/ink_limiter.sv
@@ -55,7 +55,8 @@
   end
 
   // LIMIT HIT
-  // The net and the flop below are kept by name for the metal-only A1 change, which sets LIMITED from the net.
+  // The net and the flop below are kept by name, because the metal-only change to A1 sets LIMITED from the net.
+  // A set wins over a clear in the same cycle, so a pixel reduced at the clearing edge is not lost.
   (* keep *) logic limit_hit;
 
   assign limit_hit = sum_valid & ~hold & remainder[0][14];
@@ -67,7 +68,7 @@
     if (!prst_n) begin
       limited_flag <= 1'b0;
     end else begin
-      limited_flag <= limited_flag & ~limited_clear;
+      limited_flag <= limit_hit | (limited_flag & ~limited_clear);
     end
   end
 
diff -ruN a/rtl/ink_out.sv b/rtl/ink_out.sv
--- a/rtl/ink_out.sv
+++ b/rtl/ink_out.sv
@@ -57,8 +57,25 @@
 
   assign hold = hold_east;
 
+  // SUB-MINIMUM ZEROING
+  // An ink under 4 codes would print as a lone sub-minimum drop, so bits 1:0 are cleared when bits 9:2 are all 0.
+  // The gates follow the spare cells that the metal-only change uses, two NOR4, a NAND2 and two AND2 a lane.
+  logic [5:0][9:0] entry_ink;
+
+  for (genvar e = 0; e < 6; e++) begin : g_zero
+    logic high_clear;   // bits 9:6 all 0
+    logic low_clear;    // bits 5:2 all 0
+    logic printable;
+
+    assign high_clear = ~(|linear_ink[e][9:6]);
+    assign low_clear = ~(|linear_ink[e][5:2]);
+    assign printable = ~(high_clear & low_clear);
+    assign entry_ink[e][9:2] = linear_ink[e][9:2];
+    assign entry_ink[e][1:0] = linear_ink[e][1:0] & {2{printable}};
+  end
+
   // ENTRIES
-  // The input side of the entries is a plain transfer from the linear register.
+  // The input side of the entries is the linear register through the zeroing, with no stage between.
   logic [61:0] tail;
   logic        head_clk;
   logic        tail_clk;
@@ -78,11 +95,11 @@
   );
 
   always_ff @(posedge tail_clk) begin
-    tail <= {linear_marker, linear_ink};
+    tail <= {linear_marker, entry_ink};
   end
 
   always_ff @(posedge head_clk) begin
-    {ink_eop, ink_eol, ink_data} <= hold_east ? tail : {linear_marker, linear_ink};
+    {ink_eop, ink_eol, ink_data} <= hold_east ? tail : {linear_marker, entry_ink};
   end
 
   // IDLE
diff -ruN a/rtl/rev_tie.sv b/rtl/rev_tie.sv
--- a/rtl/rev_tie.sv
+++ b/rtl/rev_tie.sv
@@ -3,18 +3,23 @@
   output logic [3:0] rev
 );
 
-  // Every bit has an unloaded tie-high beside its tie-low, so that a metal-only change can move the
-  // bit to the tie-high without adding a cell.
-  (* keep *) logic [3:0] spare_high;
+  // Every bit has a tie-high beside its tie-low, and the metal-only change to A1 moved bit 0 to its
+  // tie-high. The unloaded cell of each pair is kept, so both steppings have the same cells.
+  localparam logic [3:0] REV = 4'd1;
+
+  (* keep *) logic [3:0] low_level;
+  (* keep *) logic [3:0] high_level;
 
   for (genvar i = 0; i < 4; i++) begin : tie_bit
-    sg13g2_tielo tie_low (
-      .L_LO (rev[i])
+    (* keep *) sg13g2_tielo tie_low (
+      .L_LO (low_level[i])
     );
 
     (* keep *) sg13g2_tiehi tie_high (
-      .L_HI (spare_high[i])
+      .L_HI (high_level[i])
     );
+
+    assign rev[i] = REV[i] ? high_level[i] : low_level[i];
   end
 
 endmodule
