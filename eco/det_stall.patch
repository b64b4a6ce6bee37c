# ----------------------------------------------------------------------------
# det_stall.patch  STATUS.DET_STALL for metal revision 1
# ----------------------------------------------------------------------------

diff -ruN a/rtl/digenite_dop.v b/rtl/digenite_dop.v
--- a/rtl/digenite_dop.v
+++ b/rtl/digenite_dop.v
@@ -113,6 +113,7 @@
     wire         snap_pending;
     wire         transform_busy;
     wire         clean_busy;
+    wire         detect_wait;
     wire         cfg_enable;
     wire [4:0]   cfg_max_iter;
     wire [255:0] cfg_threshold;
@@ -140,6 +141,7 @@
         .held_rdata       (held_rdata),
         .seg_mismatch_set (seg_mismatch_set),
         .duplicate_set    (duplicate_set),
+        .detect_wait      (detect_wait),
         .front_busy       (snap_pending | transform_busy),
         .clean_busy       (clean_busy),
         .cfg_enable       (cfg_enable),
@@ -334,6 +336,7 @@
         .psf_wdata      (psf_wdata),
         .psf_rdata      (psf_rdata),
         .clean_busy     (clean_busy),
+        .detect_wait    (detect_wait),
         .bin_pending    (bin_pending),
         .buffer_take    (buffer_take),
         .buffer_swap    (buffer_swap),
diff -ruN a/rtl/dop_clean.v b/rtl/dop_clean.v
--- a/rtl/dop_clean.v
+++ b/rtl/dop_clean.v
@@ -23,6 +23,7 @@
     output [31:0]  psf_rdata,
 
     output         clean_busy,
+    output         detect_wait,
 
     input          bin_pending,
     output         buffer_take,
@@ -113,6 +114,7 @@
     assign buffer_take = (state == TAKE);
     assign buffer_swap = pass_end;
     assign clean_busy  = bin_pending | (state != IDLE) | detect_holding;
+    assign detect_wait = deciding & ~finished & ~detect_room;
 
     // ------------------------------------------------------------------------
     // Pending bin from the transform
diff -ruN a/rtl/dop_ctrl_regs.v b/rtl/dop_ctrl_regs.v
--- a/rtl/dop_ctrl_regs.v
+++ b/rtl/dop_ctrl_regs.v
@@ -17,6 +17,7 @@
 
     input  wire         seg_mismatch_set,
     input  wire         duplicate_set,
+    input  wire         detect_wait,
     input  wire         front_busy,
     input  wire         clean_busy,
 
@@ -166,9 +167,10 @@
     // Status flags
     // ------------------------------------------------------------------------
 
-    reg [5:1] flags;
+    reg [6:1] flags;
 
-    wire [5:1] flag_set = {
+    wire [6:1] flag_set = {
+        detect_wait,
         decode & access_we & hit_max_iter & ~max_iter_ok,
         decode & ~hit_coef & ~hit_register,
         decode & hit_coef & ~coef_ok,
@@ -176,12 +178,12 @@
         seg_mismatch_set
     };
 
-    wire [5:1] flag_clear = write_status ? access_wdata[5:1] : 5'd0;
+    wire [6:1] flag_clear = write_status ? access_wdata[6:1] : 6'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             busy  <= 1'b0;
-            flags <= 5'd0;
+            flags <= 6'd0;
         end else begin
             busy  <= front_busy | clean_busy;
             flags <= (flags & ~flag_clear) | flag_set;
@@ -283,7 +285,7 @@
                 if (hit_control)
                     read_value <= {31'd0, enable};
                 if (hit_status)
-                    read_value <= {26'd0, flags, busy};
+                    read_value <= {25'd0, flags, busy};
                 if (hit_max_iter)
                     read_value <= {27'd0, max_iter};
                 if (hit_threshold)
