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
diff -ruN a/tb/dop_model.sv b/tb/dop_model.sv
--- a/tb/dop_model.sv
+++ b/tb/dop_model.sv
@@ -25,6 +25,7 @@
   localparam int FLAG_ACCESS_ERR   = 3;
   localparam int FLAG_ADDR_ERR     = 4;
   localparam int FLAG_CFG_ERR      = 5;
+  localparam int FLAG_DET_STALL    = 6;
 
   localparam longint SPECTRUM_MAX = 64'sd8388607;
   localparam longint SPECTRUM_MIN = -64'sd8388608;
@@ -282,7 +283,7 @@
     bit         enable;
     bit [4:0]   max_iter;
     bit [31:0]  threshold [8];
-    bit [5:0]   flags;
+    bit [6:0]   flags;
 
     bit [31:0]  snapshot [2][512];
     int         open_buffer;
@@ -345,7 +346,7 @@
       end else if (address == ADDR_CONTROL) begin
         enable = data[0];
       end else if (address == ADDR_STATUS) begin
-        flags[5:1] = flags[5:1] & ~data[5:1];
+        flags[6:1] = flags[6:1] & ~data[6:1];
       end else if (address == ADDR_MAX_ITER) begin
         if (data[4:0] == 0 || data[4:0] > 16 || data[31:5] != 0)
           flags[FLAG_CFG_ERR] = 1'b1;
@@ -373,12 +374,17 @@
       end
       case (address)
         ADDR_CONTROL:  return {31'd0, enable};
-        ADDR_STATUS:   return {26'd0, flags[5:1], busy};
+        ADDR_STATUS:   return {25'd0, flags[6:1], busy};
         ADDR_MAX_ITER: return {27'd0, max_iter};
         default:       return threshold[address[2:0]];
       endcase
     endfunction
 
+    // CLEAN held at its wait for room with a detection to emit
+    function void detection_stall();
+      flags[FLAG_DET_STALL] = 1'b1;
+    endfunction
+
     // Accepted sample into the open snapshot; true when the segment closes
     function bit accept(bit [31:0] data, bit [11:0] bin, bit [5:0] chirp);
       int position;
@@ -426,6 +432,11 @@
       return 1'b1;
     endfunction
 
+    // Most words still owed, with 16 for each bin not yet worked out
+    function int owed_limit();
+      return expected.size() + 16 * pending.size();
+    endfunction
+
     // Words still owed, with every pending bin worked out
     function int outstanding();
       while (pending.size() > 0) begin
diff -ruN a/tb/dop_tb.sv b/tb/dop_tb.sv
--- a/tb/dop_tb.sv
+++ b/tb/dop_tb.sv
@@ -131,6 +131,11 @@
   logic [63:0]    stalled_data;
   int             stalled_reset_count;
 
+  bit             stall_known;
+  longint         stall_possible_cycle;
+  int             output_words_limit;
+  bit             output_word_taken;
+
   logic           prev_c_ack;
   logic [31:0]    prev_c_rdata;
   bit             master_active;
@@ -252,6 +257,22 @@
     bit [63:0] expected_word;
     bit        next_ready;
 
+    // Words held by the output, at most one more each cycle and none while d_valid is low.
+    // DET_STALL can be set only in a cycle with five held and a sixth owed, so it is
+    // unknown from such a cycle on until a clear.
+    if (d_valid !== 1'b1)
+      output_words_limit = 0;
+    else if (output_words_limit - int'(output_word_taken) + 1 < 5)
+      output_words_limit = output_words_limit - int'(output_word_taken) + 1;
+    else
+      output_words_limit = 5;
+    output_word_taken = (d_valid === 1'b1) && (d_ready === 1'b1);
+    if (output_words_limit == 5 && model.owed_limit() > 5) begin
+      stall_possible_cycle = clk_cycles;
+      if (!model.flags[FLAG_DET_STALL])
+        stall_known = 1'b0;
+    end
+
     if (armed && rst_n === 1'b1 && main_reset_count == stalled_reset_count && stalled_word) begin
       if (d_valid !== 1'b1 || d_data !== stalled_data)
         fail($sformatf("detection %h withdrawn before d_ready (now valid %b data %h)",
@@ -423,11 +444,15 @@
     bit [31:0] rdata;
     bit        done;
     realtime   ack_time;
+    longint    start;
     check_coefficient_allowed(address);
+    start = clk_cycles;
     ctrl_transfer(1'b1, address, data, rdata, done, ack_time);
     if (!done)
       fail($sformatf("write to %h aborted", address));
     model.write(address, data, busy_state == BUSY_HELD);
+    if (address == ADDR_STATUS && data[FLAG_DET_STALL])
+      stall_known = (stall_possible_cycle < start);
     if (address == ADDR_CONTROL && !data[0])
       enable_off_known = 1'b1;
     if (address == ADDR_CONTROL && data[0])
@@ -452,6 +477,8 @@
     mask     = 32'hFFFF_FFFF;
     if (address == ADDR_STATUS && busy_state == BUSY_UNKNOWN)
       mask[FLAG_BUSY] = 1'b0;
+    if (address == ADDR_STATUS && !stall_known)
+      mask[FLAG_DET_STALL] = 1'b0;
     if ((data & mask) !== (expected & mask))
       fail($sformatf("read of %h: expected %h, received %h", address, expected, data));
   endtask
@@ -637,6 +664,24 @@
     read_check(ADDR_STATUS);
   endtask
 
+  // d_ready low since the output was last empty, and more than five words owed
+  function automatic void note_detection_stall();
+    if (sink_mode != SINK_LOW || model.owed_limit() <= 5)
+      fail("bench: DET_STALL taken as set with no stall held");
+    model.detection_stall();
+    stall_known = 1'b1;
+  endfunction
+
+  // Sticky through the drain, then cleared while idle
+  task automatic clear_detection_stall();
+    if (!stall_known || !model.flags[FLAG_DET_STALL])
+      fail("bench: DET_STALL not known as set before its clear");
+    write_reg(ADDR_STATUS, 32'h1 << FLAG_DET_STALL);
+    if (!stall_known)
+      fail("bench: DET_STALL unknown after its clear while idle");
+    read_check(ADDR_STATUS);
+  endtask
+
   // --------------------------------------------------------------------------
   // Resets
   // --------------------------------------------------------------------------
@@ -656,6 +701,7 @@
       rst_fall_time = $realtime;
       main_reset_count++;
       model.main_reset();
+      stall_known      = 1'b1;
       source_flush     = 1'b1;
       enable_off_known = 1'b1;
       enable_on_known  = 1'b0;
@@ -946,6 +992,8 @@
     span    = last_word_cycle[bin_count - 1] - last_word_cycle[1];
     per_bin = int'((span + bin_count - 3) / (bin_count - 2));
     $display("FIGURE cycles_per_bin %0d", per_bin);
+    if (!stall_known)
+      fail("bench: DET_STALL unknown with d_ready held high");
     check_registers();
   endtask
 
@@ -1044,6 +1092,7 @@
   endtask
 
   task automatic test_control();
+    bit [31:0] stall_values [512];
     bit [11:0] unmapped [$];
     bit [31:0] thresholds [8];
     bit [11:0] address;
@@ -1136,19 +1185,57 @@
     read_check(address);
     read_check(ADDR_PSF + 12'd7);
 
-    // Coefficients while busy: a bin held in CLEAN by d_ready
+    // DET_STALL stays clear with d_ready high
     foreach (thresholds[z])
       thresholds[z] = 32'h0;
     set_config(16, thresholds);
-    sink_mode          = SINK_LOW;
+    sink_mode          = SINK_HIGH;
     source_gap_percent = 10;
     write_reg(ADDR_CONTROL, 32'h1);
-    send_random_segment(9'h0A5, 2);
+    fill_random(2);
+    stall_values = segment_values;
+    build_segment(9'h0A5, 1'b1);
+    commit_segment();
+    wait_idle(100000);
+    if (!stall_known)
+      fail("bench: DET_STALL unknown with d_ready held high");
+
+    // Five detections fill the output and end their bin, which sets no DET_STALL
+    foreach (thresholds[z])
+      thresholds[z] = 32'h1;
+    set_config(5, thresholds);
+    sink_mode = SINK_LOW;
+    foreach (segment_values[i])
+      segment_values[i] = (i < 64) ? random_sample(0) : 32'h0;
+    build_segment(9'h0A6, 1'b1);
+    commit_segment();
+    wait_samples_taken(20000);
+    if (model.outstanding() != 5)
+      fail($sformatf("bench: %0d detections planned to fill the output, not 5",
+                     model.outstanding()));
+    wait_word_pending(20000);
+    wait_cycles(10000);
+    busy_state = BUSY_HELD;
+    if (!stall_known)
+      fail("bench: DET_STALL unknown with five detections owed");
+    read_check(ADDR_STATUS);
+    sink_mode = SINK_HIGH;
+    wait_idle(100000);
+
+    // Coefficients while busy: a bin held in CLEAN by d_ready, which sets DET_STALL
+    foreach (thresholds[z])
+      thresholds[z] = 32'h0;
+    set_config(16, thresholds);
+    sink_mode = SINK_LOW;
+    segment_values = stall_values;
+    build_segment(9'h0A5, 1'b1);
+    commit_segment();
     wait_samples_taken(20000);
     wait_word_pending(20000);
     wait_cycles(1000);
     write_reg(ADDR_CONTROL, 32'h0);
     busy_state = BUSY_HELD;
+    note_detection_stall();
     read_check(ADDR_STATUS);
     address = 12'(rng_test.range(0, 2047));
     write_reg(address, rng_test.next());
@@ -1160,11 +1247,18 @@
     read_check(ADDR_THRESHOLD + 12'd2);
     write_reg(ADDR_MAX_ITER, 32'd17);
     read_check(ADDR_STATUS);
+
+    // A clear while CLEAN still waits loses to the set
+    write_reg(ADDR_STATUS, 32'h1 << FLAG_DET_STALL);
+    note_detection_stall();
+    read_check(ADDR_STATUS);
+
     sink_mode = SINK_RANDOM;
     sink_percent = 50;
     wait_idle(100000);
     read_check(address);
     read_check(ADDR_PSF + 12'd63);
+    clear_detection_stall();
     write_reg(ADDR_STATUS, 32'h3F);
     check_registers();
     check_psf();
@@ -1557,6 +1651,7 @@
     wait_word_pending(20000);
     wait_cycles(3000);
     busy_state = BUSY_HELD;
+    note_detection_stall();
     read_check(ADDR_STATUS);
     write_reg(ADDR_MAX_ITER, 32'd3);
     thresholds[zone] = late_threshold;
@@ -1591,12 +1686,17 @@
       fail($sformatf("%0d samples taken while both snapshots filled, not 1024",
                      samples_accepted - backlog_start));
     busy_state = BUSY_HELD;
+    note_detection_stall();
+    read_check(ADDR_STATUS);
+    write_reg(ADDR_STATUS, 32'h1 << FLAG_DET_STALL);
+    note_detection_stall();
     read_check(ADDR_STATUS);
     busy_state = BUSY_UNKNOWN;
     sink_mode = SINK_TOGGLE;
     wait_cycles(3000);
     sink_mode = SINK_LONG_STALL;
     wait_idle(400000);
+    clear_detection_stall();
     check_registers();
   endtask
 
@@ -1641,6 +1741,10 @@
     stalled_word       = 1'b0;
     stalled_data       = '0;
     stalled_reset_count = 0;
+    stall_known        = 1'b1;
+    stall_possible_cycle = -1;
+    output_words_limit = 0;
+    output_word_taken  = 1'b0;
     rst_fall_time      = 0;
     rst_rise_time      = 0;
     c_rst_fall_time    = 0;
