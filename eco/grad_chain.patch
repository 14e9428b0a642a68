--- a/rtl/grad_chain.v
+++ b/rtl/grad_chain.v
@@ -40,14 +40,17 @@
     end
 
     // GRADIENT SELECT
-    // The gradient word is chosen in the input-register cycle, so the adder stage holds only the add.
+    // The gradient word is chosen in the input-register cycle from registered state only, as if a word
+    // arrived, so that chain_in_valid no longer drives a select ahead of the addend registers. The
+    // registered valid gates the add in the next stage. This differs from choosing by chain_in_valid
+    // only after a reset of one cycle, which the interface's 40 ns minimum reset excludes.
     wire [26:0] halved   = gradients[28*next_index + 1 +: 27];
     reg  [31:0] in_data;
     reg  [31:0] addend;
 
     always @(posedge clk) begin
         in_data <= chain_in_data;
-        if (chain_in_valid & next_used & (phase == PHASE_DONE)) begin
+        if (next_used & (phase == PHASE_DONE)) begin
             addend <= {{5{halved[26]}}, halved};
         end else begin
             addend <= 32'h0;
@@ -60,7 +63,7 @@
             chain_out_data  <= 32'h0;
             chain_out_valid <= 1'b0;
         end else begin
-            chain_out_data  <= in_data + addend;
+            chain_out_data  <= in_data + (in_valid ? addend : 32'h0);
             chain_out_valid <= in_valid;
         end
     end
