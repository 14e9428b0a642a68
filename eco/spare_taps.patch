--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -95,10 +95,15 @@
     wire       mapped       = is_set | is_control | is_rw | is_ro;
     wire       to_core      = is_set | (is_control & req_write);
 
+    // STATUS TAPS
+    // is_status has no load and local_rdata keeps its name through synthesis, so that a
+    // metal-only change can decode STATUS and cut a free bit of the read mux.
+    (* keep *) wire is_status = ~is_set & (index == A_STATUS);
+
     // READ MUX
     // Status words come straight from core_clk registers. The two clocks are one synchronous
     // pair with aligned edges, so these are ordinary paths of one core_clk period.
-    reg  [31:0] local_rdata;
+    (* keep *) reg [31:0] local_rdata;
 
     always @(*) begin
         local_rdata = 32'h0;
--- a/rtl/core_cmd.v
+++ b/rtl/core_cmd.v
@@ -44,9 +44,11 @@
 
     // REQUEST SERVICE
     // The ack toggle is held clear while either domain is in reset, like the req toggle.
+    // pending keeps its name through synthesis, since a metal-only change taps it: with ~is_set
+    // it marks a CONTROL write.
     reg  busy;
     wire hold    = rst | cfg_rst;
-    wire pending = (req != ack) & ~busy;
+    (* keep *) wire pending = (req != ack) & ~busy;
 
     always @(posedge clk) begin
         if (hold) begin
