# ----------------------------------------------------------------------------
# res_sat.patch  STATUS.RES_SAT for metal revision 1 of the compact derivative
# ----------------------------------------------------------------------------

diff -ruN a/rtl/digenite_dop.v b/rtl/digenite_dop.v
--- a/rtl/digenite_dop.v
+++ b/rtl/digenite_dop.v
@@ -114,6 +114,7 @@
     wire         transform_busy;
     wire         clean_busy;
     wire         detect_wait;
+    wire         res_sat_set;
     wire         cfg_enable;
     wire [4:0]   cfg_max_iter;
     wire [255:0] cfg_threshold;
@@ -142,6 +143,7 @@
         .seg_mismatch_set (seg_mismatch_set),
         .duplicate_set    (duplicate_set),
         .detect_wait      (detect_wait),
+        .res_sat_set      (res_sat_set),
         .front_busy       (snap_pending | transform_busy),
         .clean_busy       (clean_busy),
         .cfg_enable       (cfg_enable),
@@ -337,6 +339,7 @@
         .psf_rdata      (psf_rdata),
         .clean_busy     (clean_busy),
         .detect_wait    (detect_wait),
+        .res_sat_set    (res_sat_set),
         .bin_pending    (bin_pending),
         .buffer_take    (buffer_take),
         .buffer_swap    (buffer_swap),
diff -ruN a/rtl/dop_clean.v b/rtl/dop_clean.v
--- a/rtl/dop_clean.v
+++ b/rtl/dop_clean.v
@@ -24,6 +24,7 @@
 
     output         clean_busy,
     output         detect_wait,
+    output         res_sat_set,
 
     input          bin_pending,
     output         buffer_take,
@@ -283,6 +284,7 @@
     wire [47:0] residual;
     wire [47:0] residual_late;
     wire [47:0] power;
+    wire        update_clip;
 
     dop_clean_datapath u_datapath (
         .clk           (gated_clk),
@@ -291,6 +293,7 @@
         .psf_q         (psf_q_s3),
         .spectrum      (source_data),
         .residual      (residual),
+        .update_clip   (update_clip),
         .residual_late (residual_late),
         .power         (power)
     );
@@ -300,6 +303,24 @@
     assign dest_data  = residual;
 
     // ------------------------------------------------------------------------
+    // Clip of the CLEAN update
+    // ------------------------------------------------------------------------
+
+    // The clip bit is taken on the same edge as residual_s6 but on the
+    // ungated clock, because the spare flop that holds it in the metal
+    // revision has its gate enable tied high. Both agree whenever dest_write
+    // reads it, since the datapath gate is open for the whole pass. Stage 5
+    // works on held or unreset data outside a pass, so only dest_write
+    // qualifies the set.
+    reg update_clip_s6;
+
+    always @(posedge clk) begin
+        update_clip_s6 <= update_clip;
+    end
+
+    assign res_sat_set = update_clip_s6 & dest_write;
+
+    // ------------------------------------------------------------------------
     // Stage 8: running peak
     // ------------------------------------------------------------------------
 
diff -ruN a/rtl/dop_clean_datapath.v b/rtl/dop_clean_datapath.v
--- a/rtl/dop_clean_datapath.v
+++ b/rtl/dop_clean_datapath.v
@@ -11,6 +11,7 @@
     input      [47:0] spectrum,
 
     output     [47:0] residual,
+    output            update_clip,
     output     [47:0] residual_late,
     output     [47:0] power
 );
@@ -103,7 +104,8 @@
         residual_s6[23:0]  <= fits_q ? sum_q[23:0] : clip_q;
     end
 
-    assign residual = residual_s6;
+    assign residual    = residual_s6;
+    assign update_clip = ~fits_i | ~fits_q;
 
     // ------------------------------------------------------------------------
     // Stage 6: square partial products
diff -ruN a/rtl/dop_ctrl_regs.v b/rtl/dop_ctrl_regs.v
--- a/rtl/dop_ctrl_regs.v
+++ b/rtl/dop_ctrl_regs.v
@@ -18,6 +18,7 @@
     input  wire         seg_mismatch_set,
     input  wire         duplicate_set,
     input  wire         detect_wait,
+    input  wire         res_sat_set,
     input  wire         front_busy,
     input  wire         clean_busy,
 
@@ -167,9 +168,10 @@
     // Status flags
     // ------------------------------------------------------------------------
 
-    reg [6:1] flags;
+    reg [7:1] flags;
 
-    wire [6:1] flag_set = {
+    wire [7:1] flag_set = {
+        res_sat_set,
         detect_wait,
         decode & access_we & hit_max_iter & ~max_iter_ok,
         decode & ~hit_coef & ~hit_register,
@@ -178,12 +180,12 @@
         seg_mismatch_set
     };
 
-    wire [6:1] flag_clear = write_status ? access_wdata[6:1] : 6'd0;
+    wire [7:1] flag_clear = write_status ? access_wdata[7:1] : 7'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             busy  <= 1'b0;
-            flags <= 6'd0;
+            flags <= 7'd0;
         end else begin
             busy  <= front_busy | clean_busy;
             flags <= (flags & ~flag_clear) | flag_set;
@@ -285,7 +287,7 @@
                 if (hit_control)
                     read_value <= {31'd0, enable};
                 if (hit_status)
-                    read_value <= {25'd0, flags, busy};
+                    read_value <= {24'd0, flags, busy};
                 if (hit_max_iter)
                     read_value <= {27'd0, max_iter};
                 if (hit_threshold)
diff -ruN a/tb/dop_model.sv b/tb/dop_model.sv
--- a/tb/dop_model.sv
+++ b/tb/dop_model.sv
@@ -26,6 +26,7 @@
   localparam int FLAG_ADDR_ERR     = 4;
   localparam int FLAG_CFG_ERR      = 5;
   localparam int FLAG_DET_STALL    = 6;
+  localparam int FLAG_RES_SAT      = 7;
 
   localparam longint SPECTRUM_MAX = 64'sd8388607;
   localparam longint SPECTRUM_MIN = -64'sd8388608;
@@ -146,6 +147,10 @@
     longint    peak_q;
     longint    peak_power;
 
+    bit        clip_i [64];
+    bit        clip_q [64];
+    bit        bin_clipped;
+
     function new();
       foreach (twiddle[e])
         twiddle[e] = '0;
@@ -224,6 +229,8 @@
         longint pq;
         longint product_i;
         longint product_q;
+        longint update_i;
+        longint update_q;
         offset = h - peak_index;
         if (offset >= 0) begin
           pi = longint'($signed(psf[offset][31:16]));
@@ -234,8 +241,14 @@
         end
         product_i = peak_i * pi - peak_q * pq;
         product_q = peak_i * pq + peak_q * pi;
-        residual_i[h] = saturate24((spectrum_i[h] * 16384 - product_i + 8192) >>> 14);
-        residual_q[h] = saturate24((spectrum_q[h] * 16384 - product_q + 8192) >>> 14);
+        update_i = (spectrum_i[h] * 16384 - product_i + 8192) >>> 14;
+        update_q = (spectrum_q[h] * 16384 - product_q + 8192) >>> 14;
+        residual_i[h] = saturate24(update_i);
+        residual_q[h] = saturate24(update_q);
+        clip_i[h] = (residual_i[h] != update_i);
+        clip_q[h] = (residual_q[h] != update_q);
+        if (clip_i[h] || clip_q[h])
+          bin_clipped = 1'b1;
       end
       spectrum_i = residual_i;
       spectrum_q = residual_q;
@@ -254,6 +267,7 @@
     // Detections of one bin, in the order they leave the block
     function void run_bin(dop_bin_job job, ref bit [63:0] words [$]);
       bit [47:0] power_bits;
+      bin_clipped = 1'b0;
       transform(job.sample);
       for (int k = 0; k < int'(job.max_iter); k++) begin
         power_bits = peak_power[47:0];
@@ -283,7 +297,7 @@
     bit         enable;
     bit [4:0]   max_iter;
     bit [31:0]  threshold [8];
-    bit [6:0]   flags;
+    bit [7:0]   flags;
 
     bit [31:0]  snapshot [2][512];
     int         open_buffer;
@@ -294,6 +308,7 @@
     dop_bin_job pending [$];
     bit [63:0]  expected [$];
     int         bins_done;
+    int         clipped_bins;
 
     function new();
       engine = new();
@@ -346,7 +361,7 @@
       end else if (address == ADDR_CONTROL) begin
         enable = data[0];
       end else if (address == ADDR_STATUS) begin
-        flags[6:1] = flags[6:1] & ~data[6:1];
+        flags[7:1] = flags[7:1] & ~data[7:1];
       end else if (address == ADDR_MAX_ITER) begin
         if (data[4:0] == 0 || data[4:0] > 16 || data[31:5] != 0)
           flags[FLAG_CFG_ERR] = 1'b1;
@@ -374,7 +389,7 @@
       end
       case (address)
         ADDR_CONTROL:  return {31'd0, enable};
-        ADDR_STATUS:   return {25'd0, flags[6:1], busy};
+        ADDR_STATUS:   return {24'd0, flags[7:1], busy};
         ADDR_MAX_ITER: return {27'd0, max_iter};
         default:       return threshold[address[2:0]];
       endcase
@@ -418,14 +433,22 @@
       return 1'b1;
     endfunction
 
+    // Oldest pending bin through the engine; a clipped CLEAN update sets RES_SAT
+    function void work_out();
+      dop_bin_job job;
+      job = pending.pop_front();
+      engine.run_bin(job, expected);
+      bins_done++;
+      if (engine.bin_clipped) begin
+        flags[FLAG_RES_SAT] = 1'b1;
+        clipped_bins++;
+      end
+    endfunction
+
     // Next word the detection port must deliver
     function bit next_expected(output bit [63:0] word);
-      while (expected.size() == 0 && pending.size() > 0) begin
-        dop_bin_job job;
-        job = pending.pop_front();
-        engine.run_bin(job, expected);
-        bins_done++;
-      end
+      while (expected.size() == 0 && pending.size() > 0)
+        work_out();
       if (expected.size() == 0)
         return 1'b0;
       word = expected.pop_front();
@@ -439,12 +462,8 @@
 
     // Words still owed, with every pending bin worked out
     function int outstanding();
-      while (pending.size() > 0) begin
-        dop_bin_job job;
-        job = pending.pop_front();
-        engine.run_bin(job, expected);
-        bins_done++;
-      end
+      while (pending.size() > 0)
+        work_out();
       return expected.size();
     endfunction
   endclass
diff -ruN a/tb/dop_tb.sv b/tb/dop_tb.sv
--- a/tb/dop_tb.sv
+++ b/tb/dop_tb.sv
@@ -136,6 +136,10 @@
   int             output_words_limit;
   bit             output_word_taken;
 
+  bit             clean_quiet;
+  bit             res_sat_sure;
+  int             quiet_clipped_bins;
+
   logic           prev_c_ack;
   logic [31:0]    prev_c_rdata;
   bit             master_active;
@@ -223,8 +227,10 @@
     if (taken) begin
       sample_t sample;
       sample = source_queue.pop_front();
-      if (model.accept(sample.data, sample.bin, sample.chirp))
-        busy_state = BUSY_UNKNOWN;
+      if (model.accept(sample.data, sample.bin, sample.chirp)) begin
+        busy_state  = BUSY_UNKNOWN;
+        clean_quiet = 1'b0;
+      end
       samples_accepted++;
       if (intake_log)
         take_cycles.push_back(clk_cycles);
@@ -440,19 +446,29 @@
       fail($sformatf("bench: coefficient access to %h with the engine state unknown", address));
   endfunction
 
+  // RES_SAT can be set only by a bin still in CLEAN, so it is settled while CLEAN is idle or
+  // while every bin since CLEAN was last idle is worked out without a clip.
+  function automatic bit res_sat_settled();
+    return clean_quiet || (model.pending.size() == 0 && model.clipped_bins == quiet_clipped_bins);
+  endfunction
+
   task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
     bit [31:0] rdata;
     bit        done;
     realtime   ack_time;
     longint    start;
+    bit        settled;
     check_coefficient_allowed(address);
-    start = clk_cycles;
+    start   = clk_cycles;
+    settled = res_sat_settled();
     ctrl_transfer(1'b1, address, data, rdata, done, ack_time);
     if (!done)
       fail($sformatf("write to %h aborted", address));
     model.write(address, data, busy_state == BUSY_HELD);
     if (address == ADDR_STATUS && data[FLAG_DET_STALL])
       stall_known = (stall_possible_cycle < start);
+    if (address == ADDR_STATUS && data[FLAG_RES_SAT])
+      res_sat_sure = settled && res_sat_settled();
     if (address == ADDR_CONTROL && !data[0])
       enable_off_known = 1'b1;
     if (address == ADDR_CONTROL && data[0])
@@ -479,6 +495,8 @@
       mask[FLAG_BUSY] = 1'b0;
     if (address == ADDR_STATUS && !stall_known)
       mask[FLAG_DET_STALL] = 1'b0;
+    if (address == ADDR_STATUS && !(res_sat_sure && res_sat_settled()))
+      mask[FLAG_RES_SAT] = 1'b0;
     if ((data & mask) !== (expected & mask))
       fail($sformatf("read of %h: expected %h, received %h", address, expected, data));
   endtask
@@ -660,7 +678,9 @@
       if (clk_cycles - start > limit)
         fail("STATUS.BUSY stays high with every detection delivered");
     end while (status[FLAG_BUSY]);
-    busy_state = BUSY_IDLE;
+    busy_state         = BUSY_IDLE;
+    clean_quiet        = 1'b1;
+    quiet_clipped_bins = model.clipped_bins;
     read_check(ADDR_STATUS);
   endtask
 
@@ -702,6 +722,9 @@
       main_reset_count++;
       model.main_reset();
       stall_known      = 1'b1;
+      clean_quiet      = 1'b1;
+      res_sat_sure     = 1'b1;
+      quiet_clipped_bins = model.clipped_bins;
       source_flush     = 1'b1;
       enable_off_known = 1'b1;
       enable_on_known  = 1'b0;
@@ -1701,10 +1724,292 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Clipped CLEAN updates
+  // --------------------------------------------------------------------------
+
+  localparam int        TARGET_SCALE = 32767;
+  localparam int        TARGET_PAIRS = 31;
+  localparam bit [15:0] GAIN_ONE     = 16'h4000;
+  localparam bit [15:0] GAIN_HIGH    = 16'h6000;
+
+  bit [31:0] case_values [512];
+
+  // Nearest integer, halves away from zero
+  function automatic longint divide_nearest(longint numerator, longint denominator);
+    if (numerator < 0)
+      return -((denominator / 2 - numerator) / denominator);
+    return (numerator + denominator / 2) / denominator;
+  endfunction
+
+  // Chirps 0 to 61 alternate X(1 + j) and X(1 - j), chirp 62 is 1024 and chirp 63 is 0
+  function automatic void fill_target_bin(int bin);
+    for (int n = 0; n < 2 * TARGET_PAIRS; n++)
+      set_chirp(bin, n, TARGET_SCALE, (n % 2 == 0) ? TARGET_SCALE : -TARGET_SCALE);
+    set_chirp(bin, 62, 1024, 0);
+    set_chirp(bin, 63, 0, 0);
+  endfunction
+
+  // Twiddles that give hypothesis h of a target bin exactly (value_i, value_q). Each chirp
+  // pair adds 2X(1 + j)(p + jq) to h and nothing to its mirror. Chirp 62 adds its twiddle to
+  // h and the conjugate to the mirror, which takes up the rounding of p and q.
+  function automatic void plan_target(int h, longint value_i, longint value_q);
+    longint scale;
+    longint p;
+    longint q;
+    longint trim_i;
+    longint trim_q;
+    int     pair;
+    bit     upper;
+
+    upper  = (h >= 32);
+    pair   = upper ? h - 32 : 31 - h;
+    scale  = 2 * 2 * TARGET_PAIRS * longint'(TARGET_SCALE);
+    p      = divide_nearest((value_i + value_q) * 1024, scale);
+    q      = divide_nearest((value_q - value_i) * 1024, scale);
+    trim_i = value_i - ((scale / 2 * (p - q) + 512) >>> 10);
+    trim_q = value_q - ((scale / 2 * (p + q) + 512) >>> 10);
+    if (p < -2047 || p > 2047 || q < -2047 || q > 2047 ||
+        trim_i < -2047 || trim_i > 2047 || trim_q < -2047 || trim_q > 2047)
+      fail($sformatf("bench: no twiddles give (%0d, %0d) at %0d", value_i, value_q, h));
+
+    for (int k = 0; k < TARGET_PAIRS; k++) begin
+      if (upper) begin
+        twiddle_plan[64 * pair + 2 * k]     = {12'(p), 12'(q)};
+        twiddle_plan[64 * pair + 2 * k + 1] = {12'(-q), 12'(p)};
+      end else begin
+        twiddle_plan[64 * pair + 2 * k]     = {12'(p), 12'(-q)};
+        twiddle_plan[64 * pair + 2 * k + 1] = {12'(-q), 12'(-p)};
+      end
+    end
+    twiddle_plan[64 * pair + 62] = {12'(trim_i), 12'(upper ? trim_q : -trim_q)};
+  endfunction
+
+  // PSF of 1.0 at distance 0, every other coefficient and sample 0
+  function automatic void clear_clip_plan();
+    foreach (twiddle_plan[e])
+      twiddle_plan[e] = '0;
+    foreach (psf_plan[d])
+      psf_plan[d] = '0;
+    psf_plan[0] = {GAIN_ONE, 16'h0000};
+    foreach (segment_values[i])
+      segment_values[i] = '0;
+  endfunction
+
+  // Clips of the first pass, after its peak
+  function automatic string first_pass_clips(int bin, int peak);
+    bit [31:0] bin_samples [64];
+    string     clips;
+    for (int n = 0; n < 64; n++)
+      bin_samples[n] = segment_values[64 * bin + n];
+    model.engine.transform(bin_samples);
+    if (model.engine.peak_index != peak)
+      fail($sformatf("bench: bin %0d peaks at %0d, not %0d", bin, model.engine.peak_index, peak));
+    model.engine.clean_pass();
+    clips = "";
+    for (int h = 0; h < 64; h++) begin
+      if (model.engine.clip_i[h])
+        clips = {clips, $sformatf(" I%0d", h)};
+      if (model.engine.clip_q[h])
+        clips = {clips, $sformatf(" Q%0d", h)};
+    end
+    return clips;
+  endfunction
+
+  task automatic load_clip_case(input int bin, input int peak, input string clips);
+    string found;
+    load_twiddles();
+    load_psf();
+    found = first_pass_clips(bin, peak);
+    if (found != clips)
+      fail($sformatf("bench: the first pass clips%s, not%s", found, clips));
+    case_values = segment_values;
+  endtask
+
+  // Bin 0 holds the case and the others are 0. MAX_ITER = 1 makes the clipping pass the
+  // bin's last, which counts too, and a threshold of 1 gives the zero bins no pass.
+  task automatic send_clip_case();
+    bit [31:0] thresholds [8];
+    foreach (thresholds[z])
+      thresholds[z] = 32'h1;
+    set_config(1, thresholds);
+    write_reg(ADDR_CONTROL, 32'h1);
+    segment_values = case_values;
+    build_segment(9'(rng_test.range(0, 511)), 1'b1);
+    commit_segment();
+    wait_idle(100000);
+  endtask
+
+  // I alone, (7e6, 0) with 1.5 at distance 5
+  task automatic test_res_sat_i();
+    clear_clip_plan();
+    plan_target(20, 7_000_000, 0);
+    psf_plan[5] = {GAIN_HIGH, 16'h0000};
+    fill_target_bin(0);
+    load_clip_case(0, 20, " I15 I25");
+    send_clip_case();
+    check_registers();
+  endtask
+
+  // Q alone, past both limits with 1.5j
+  task automatic test_res_sat_q();
+    clear_clip_plan();
+    plan_target(20, 7_000_000, 0);
+    psf_plan[5] = {16'h0000, GAIN_HIGH};
+    fill_target_bin(0);
+    load_clip_case(0, 20, " Q15 Q25");
+    send_clip_case();
+    check_registers();
+  endtask
+
+  // Only h = 0, the first write of the pass. At h = 2 the 1e6 there keeps the update inside.
+  task automatic test_res_sat_first();
+    clear_clip_plan();
+    plan_target(1, 6_000_000, 0);
+    plan_target(2, 1_000_000, 0);
+    psf_plan[1] = {GAIN_HIGH, 16'h0000};
+    fill_target_bin(0);
+    load_clip_case(0, 1, " I0");
+    send_clip_case();
+    check_registers();
+  endtask
+
+  // I exactly on -2^23 at h = 35, Q on 2^23 - 1 at h = 38
+  task automatic test_res_sat_limit();
+    clear_clip_plan();
+    plan_target(32, 8_000_000, 0);
+    plan_target(35, SPECTRUM_MIN + 8_000_000, 0);
+    plan_target(38, 0, SPECTRUM_MAX - 8_000_000);
+    psf_plan[3] = {GAIN_ONE, 16'h0000};
+    psf_plan[6] = {16'h0000, -GAIN_ONE};
+    fill_target_bin(0);
+    load_clip_case(0, 32, "");
+    if (model.engine.spectrum_i[35] != SPECTRUM_MIN || model.engine.spectrum_q[38] != SPECTRUM_MAX)
+      fail("bench: the limit case misses the limits");
+    send_clip_case();
+    check_registers();
+  endtask
+
+  // After bin 1's first pass, stage 5 keeps S(63) = 8e6 from its last read and takes the new
+  // peak, -7e6, times P(0), a sum that clips. Bin 0's four words and bin 1's first fill the
+  // output, so CLEAN waits there with d_ready low, and no pass clips.
+  task automatic test_res_sat_held();
+    bit [31:0] thresholds [8];
+    clear_clip_plan();
+    plan_target(63, 8_000_000, 0);
+    plan_target(40, -7_000_000, 0);
+    fill_target_bin(1);
+    load_clip_case(1, 63, "");
+    foreach (thresholds[z])
+      thresholds[z] = 32'h0;
+    set_config(4, thresholds);
+    sink_mode = SINK_LOW;
+    write_reg(ADDR_CONTROL, 32'h1);
+    build_segment(9'(rng_test.range(0, 511)), 1'b1);
+    commit_segment();
+    wait_samples_taken(20000);
+    wait_word_pending(20000);
+    wait_cycles(5000);
+    if (model.outstanding() != 32 || model.flags[FLAG_RES_SAT])
+      fail("bench: the held case owes other than 32 words, or one of its passes clips");
+
+    busy_state = BUSY_HELD;
+    note_detection_stall();
+    read_check(ADDR_STATUS);
+    wait_cycles(2000);
+    read_check(ADDR_STATUS);
+    sink_mode = SINK_HIGH;
+    wait_idle(100000);
+    check_registers();
+  endtask
+
+  // Hold, clear and resets
+  task automatic test_res_sat_flag();
+    bit [31:0] thresholds [8];
+    int        clipped;
+    clear_clip_plan();
+    plan_target(20, 7_000_000, 0);
+    psf_plan[5] = {GAIN_HIGH, 16'h0000};
+    fill_target_bin(0);
+    load_clip_case(0, 20, " I15 I25");
+    send_clip_case();
+    wait_cycles(2000);
+    read_check(ADDR_STATUS);
+
+    // Passes without a clip
+    foreach (thresholds[z])
+      thresholds[z] = 32'h0;
+    set_config(2, thresholds);
+    clipped = model.clipped_bins;
+    fill_random(4);
+    build_segment(9'(rng_test.range(0, 511)), 1'b1);
+    commit_segment();
+    wait_idle(100000);
+    if (model.clipped_bins != clipped)
+      fail("bench: a pass meant to keep its updates inside clips");
+
+    // Writes of 0, then of 1
+    write_reg(ADDR_STATUS, 32'h0);
+    read_check(ADDR_STATUS);
+    write_reg(ADDR_STATUS, ~(32'h1 << FLAG_RES_SAT));
+    read_check(ADDR_STATUS);
+    write_reg(ADDR_STATUS, 32'h1 << FLAG_RES_SAT);
+    read_check(ADDR_STATUS);
+
+    // Control reset alone, then main reset
+    send_clip_case();
+    reset_pulse(1, RESET_MIN_NS);
+    read_check(ADDR_STATUS);
+    reset_pulse(0, RESET_MIN_NS);
+    check_registers();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run selection
   // --------------------------------------------------------------------------
 
+  // Tests of one run, named in +test and separated by commas
+  function automatic void split_tests(string list, ref string names [$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  // Both resets between the tests of one run, and the streams back at their start settings
+  task automatic next_test();
+    sink_mode          = SINK_HIGH;
+    sink_percent       = 50;
+    source_gap_percent = 0;
+    reset_pulse(2, RESET_MIN_NS);
+    watchdog_cycles = clk_cycles + 1_000_000;
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload":      test_workload();
+      "traffic":       test_traffic();
+      "control":       test_control();
+      "resets":        test_resets();
+      "numeric":       test_numeric();
+      "segments":      test_segments();
+      "stalls":        test_stalls();
+      "res_sat_i":     test_res_sat_i();
+      "res_sat_q":     test_res_sat_q();
+      "res_sat_first": test_res_sat_first();
+      "res_sat_limit": test_res_sat_limit();
+      "res_sat_held":  test_res_sat_held();
+      "res_sat_flag":  test_res_sat_flag();
+      default:         fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
+    string names [$];
+
     $timeformat(-9, 3, " ns", 12);
     test_name = "workload";
     seed      = 1;
@@ -1745,6 +2050,9 @@
     stall_possible_cycle = -1;
     output_words_limit = 0;
     output_word_taken  = 1'b0;
+    clean_quiet        = 1'b1;
+    res_sat_sure       = 1'b1;
+    quiet_clipped_bins = 0;
     rst_fall_time      = 0;
     rst_rise_time      = 0;
     c_rst_fall_time    = 0;
@@ -1761,16 +2069,12 @@
 
     power_up();
 
-    case (test_name)
-      "workload": test_workload();
-      "traffic":  test_traffic();
-      "control":  test_control();
-      "resets":   test_resets();
-      "numeric":  test_numeric();
-      "segments": test_segments();
-      "stalls":   test_stalls();
-      default:    fail($sformatf("unknown test %s", test_name));
-    endcase
+    split_tests(test_name, names);
+    foreach (names[i]) begin
+      if (i > 0)
+        next_test();
+      run_test(names[i]);
+    end
     finish_run();
   end
 
