# ------------------------------------------------------------------------------
# rtl.patch : result code 3 and ID revision 2
# ------------------------------------------------------------------------------

--- a/rtl/srp_axi_slave.sv
+++ b/rtl/srp_axi_slave.sv
@@ -48,7 +48,7 @@
   input  logic [127:0] reply_entry
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5352_0100 | 32'(NUM_WAYS);
+  localparam logic [31:0] ID_VALUE = 32'h5352_0200 | 32'(NUM_WAYS);
 
   typedef enum logic [1:0] {
     IDLE     = 2'd0,
--- a/rtl/srp_decision.sv
+++ b/rtl/srp_decision.sv
@@ -36,6 +36,7 @@
   // ------------------------------------------------------------------------------
 
   logic           deciding_hit;
+  logic           deciding_uncorrectable;
   logic [7:0]     deciding_index;
   logic [3:0]     deciding_code;
   logic [31:0]    deciding_argument;
@@ -47,6 +48,7 @@
 
   // Lookup B is made only when lookup A continued, and then it decides
   assign deciding_hit      = decide_lookup ? result_b.hit : result_a.hit;
+  assign deciding_uncorrectable = decide_lookup ? result_b.uncorrectable : result_a.uncorrectable;
   assign deciding_index    = decide_lookup ? result_b.index : result_a.index;
   assign deciding_code     = decide_lookup ? result_b.behavior.code : result_a.behavior.code;
   assign deciding_argument = decide_lookup ? result_b.behavior.argument : result_a.behavior.argument;
@@ -59,6 +61,8 @@
   always_comb begin
     if (record.stale) begin
       code = CODE_STALE;
+    end else if (!deciding_hit && deciding_uncorrectable) begin
+      code = CODE_TABLE;
     end else if (!deciding_hit) begin
       code = CODE_TRANSIT;
     end else if (deciding_code != 4'd0) begin
--- a/rtl/srp_pkg.sv
+++ b/rtl/srp_pkg.sv
@@ -25,6 +25,7 @@
   localparam logic [3:0] CODE_TRANSIT   = 4'd0;
   localparam logic [3:0] CODE_BEHAVIOR  = 4'd1;
   localparam logic [3:0] CODE_END       = 4'd2;
+  localparam logic [3:0] CODE_TABLE     = 4'd3;
   localparam logic [3:0] CODE_EXHAUSTED = 4'd4;
   localparam logic [3:0] CODE_STALE     = 4'd5;
 
