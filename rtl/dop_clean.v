// ----------------------------------------------------------------------------
// dop_clean.v  CLEAN engine and point-spread store
// ----------------------------------------------------------------------------

module dop_clean (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          tr_done,
    input  [11:0]  tr_bin,
    input  [5:0]   tr_peak_index,
    input  [47:0]  tr_peak_amp,
    input  [47:0]  tr_peak_power,

    input  [4:0]   cfg_max_iter,
    input  [255:0] cfg_threshold,

    input          psf_req,
    input          psf_we,
    input  [5:0]   psf_addr,
    input  [31:0]  psf_wdata,
    output [31:0]  psf_rdata,

    output         clean_busy,

    input          bin_pending,
    output         buffer_take,
    output         buffer_swap,
    output         source_read,
    output [5:0]   source_addr,
    input  [47:0]  source_data,
    output         dest_write,
    output [5:0]   dest_addr,
    output [47:0]  dest_data,

    input          detect_room,
    input          detect_holding,
    output         detect_push,
    output [63:0]  detect_word
);

    // ------------------------------------------------------------------------
    // Pass schedule
    // ------------------------------------------------------------------------

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] TAKE   = 2'd1;
    localparam [1:0] DECIDE = 2'd2;
    localparam [1:0] RUN    = 2'd3;

    localparam [6:0] WRITE_FIRST   = 7'd6;
    localparam [6:0] WRITE_LAST    = 7'd69;
    localparam [6:0] COMPARE_FIRST = 7'd8;
    localparam [6:0] PASS_LAST     = 7'd71;

    reg  [1:0]  state;
    reg  [6:0]  cycle;
    reg  [4:0]  iteration;
    reg  [4:0]  max_iter;
    reg         peak_above;

    wire        running   = (state == RUN);
    wire        deciding  = (state == DECIDE);
    wire        finished  = (iteration == max_iter) | ~peak_above;
    wire        pass_go   = deciding & ~finished & detect_room;
    wire        pass_end  = running & (cycle == PASS_LAST);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            cycle <= 7'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (bin_pending)
                        state <= TAKE;
                end
                TAKE: begin
                    state <= DECIDE;
                    cycle <= 7'd0;
                end
                DECIDE: begin
                    if (pass_go) begin
                        state <= RUN;
                        cycle <= 7'd1;
                    end else if (finished) begin
                        state <= bin_pending ? TAKE : IDLE;
                    end
                end
                default: begin
                    if (pass_end) begin
                        state <= DECIDE;
                        cycle <= 7'd0;
                    end else begin
                        cycle <= cycle + 7'd1;
                    end
                end
            endcase
        end
    end

    // Iteration count
    always @(posedge clk) begin
        if (!rst_n)
            iteration <= 5'd0;
        else if (buffer_take)
            iteration <= 5'd0;
        else if (pass_go)
            iteration <= iteration + 5'd1;
    end

    assign buffer_take = (state == TAKE);
    assign buffer_swap = pass_end;
    assign clean_busy  = bin_pending | (state != IDLE) | detect_holding;

    // ------------------------------------------------------------------------
    // Pending bin from the transform
    // ------------------------------------------------------------------------

    reg  [11:0] pending_bin;
    reg  [5:0]  pending_index;
    reg  [47:0] pending_amp;
    reg  [31:0] pending_power;

    always @(posedge clk) begin
        if (tr_done) begin
            pending_bin   <= tr_bin;
            pending_index <= tr_peak_index;
            pending_amp   <= tr_peak_amp;
            pending_power <= tr_peak_power[47:16];
        end
    end

    // ------------------------------------------------------------------------
    // Control-port access to the PSF
    // ------------------------------------------------------------------------

    reg         access;
    reg         access_capture;
    reg         access_write;
    reg  [5:0]  access_addr;
    reg  [31:0] access_data;

    always @(posedge clk) begin
        if (!rst_n)
            access <= 1'b0;
        else
            access <= psf_req;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            access_capture <= 1'b0;
        else
            access_capture <= access & ~access_write;
    end

    always @(posedge clk) begin
        if (psf_req) begin
            access_write <= psf_we;
            access_addr  <= psf_addr;
            access_data  <= psf_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Datapath clock gate
    // ------------------------------------------------------------------------

    wire gated_clk;

    dop_clock_gate u_gate (
        .clk       (clk),
        .enable    ((state != IDLE) | access_capture),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Bin registers and current peak
    // ------------------------------------------------------------------------

    reg  [11:0] bin;
    reg  [31:0] threshold;
    reg  [5:0]  peak_index;
    reg  [47:0] peak_amp;

    wire [31:0] zone_threshold = cfg_threshold[pending_bin[7:5] * 32 +: 32];
    wire        pending_above  = (pending_power >= zone_threshold);

    wire        compare_active;
    wire        compare_last = pass_end;
    wire [5:0]  next_index;
    wire [47:0] next_amp;
    wire        next_above;

    always @(posedge gated_clk) begin
        if (buffer_take) begin
            bin        <= pending_bin;
            threshold  <= zone_threshold;
            peak_index <= pending_index;
            peak_amp   <= pending_amp;
        end else if (compare_last) begin
            peak_index <= next_index;
            peak_amp   <= next_amp;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            max_iter   <= 5'd16;
            peak_above <= 1'b0;
        end else if (buffer_take) begin
            max_iter   <= cfg_max_iter;
            peak_above <= pending_above;
        end else if (compare_last) begin
            peak_above <= next_above;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 0: spectrum and PSF reads
    // ------------------------------------------------------------------------

    wire [6:0]  distance      = {1'b0, cycle[5:0]} - {1'b0, peak_index};
    wire        below_peak    = distance[6];
    wire [5:0]  psf_distance  = below_peak ? (6'd0 - distance[5:0]) : distance[5:0];
    wire        fetch         = pass_go | (running & ~cycle[6]);

    assign source_read = fetch;
    assign source_addr = cycle[5:0];

    // The PSF keeps its words through a main reset, so every register that
    // decides its enable, write or address (access, the pass schedule's
    // state, cycle, iteration, MAX_ITER and peak flags, and the detection
    // FIFO's count) is cleared by that reset at a clk edge, never inside the
    // macro's setup window.
    wire        psf_enable = access | fetch;
    wire        psf_write  = access & access_write;
    wire [5:0]  psf_pin_addr = access ? access_addr : psf_distance;
    wire [63:0] psf_word;

    dop_sram_64x64 u_psf (
        .clk    (clk),
        .enable (psf_enable),
        .write  (psf_write),
        .addr   (psf_pin_addr),
        .wdata  ({32'd0, access_data}),
        .wmask  ({64{1'b1}}),
        .rdata  (psf_word)
    );

    // ------------------------------------------------------------------------
    // Stages 1 and 2: PSF capture and conjugate
    // ------------------------------------------------------------------------

    reg         conjugate_s1;
    reg         conjugate_s2;
    reg  [31:0] psf_capture;
    reg  [15:0] psf_i_s3;
    reg  [16:0] psf_q_s3;

    // P(-d) = conj(P(d)); a Q of -32768 negates to +32768, hence 17 bits.
    wire [16:0] psf_q_ext = {psf_capture[15], psf_capture[15:0]};

    always @(posedge gated_clk) begin
        conjugate_s1 <= below_peak;
        conjugate_s2 <= conjugate_s1;
        psf_capture  <= psf_word[31:0];
        psf_i_s3     <= psf_capture[31:16];
        psf_q_s3     <= conjugate_s2 ? (17'd0 - psf_q_ext) : psf_q_ext;
    end

    assign psf_rdata = psf_capture;

    // ------------------------------------------------------------------------
    // Stages 3 to 7: multiply, subtract and power
    // ------------------------------------------------------------------------

    wire [47:0] residual;
    wire [47:0] residual_late;
    wire [47:0] power;

    dop_clean_datapath u_datapath (
        .clk           (gated_clk),
        .amplitude     (peak_amp),
        .psf_i         (psf_i_s3),
        .psf_q         (psf_q_s3),
        .spectrum      (source_data),
        .residual      (residual),
        .residual_late (residual_late),
        .power         (power)
    );

    assign dest_write = running & (cycle >= WRITE_FIRST) & (cycle <= WRITE_LAST);
    assign dest_addr  = cycle[5:0] - WRITE_FIRST[5:0];
    assign dest_data  = residual;

    // ------------------------------------------------------------------------
    // Stage 8: running peak
    // ------------------------------------------------------------------------

    reg  [5:0]  run_index;
    reg  [47:0] run_amp;
    reg  [47:0] run_power;
    reg         run_above;

    // Hypotheses arrive in increasing order, so a strict compare keeps the
    // lowest index on equal power.
    wire        compare_first = (cycle == COMPARE_FIRST);
    wire        replace       = compare_first | (power > run_power);
    wire        power_above   = (power[47:16] >= threshold);

    assign compare_active = running & (cycle >= COMPARE_FIRST);
    assign next_index     = replace ? (cycle[5:0] - COMPARE_FIRST[5:0]) : run_index;
    assign next_amp       = replace ? residual_late : run_amp;
    assign next_above     = replace ? power_above : run_above;

    always @(posedge gated_clk) begin
        if (compare_active) begin
            run_index <= next_index;
            run_amp   <= next_amp;
            run_power <= replace ? power : run_power;
            run_above <= next_above;
        end
    end

    // ------------------------------------------------------------------------
    // Detection word
    // ------------------------------------------------------------------------

    assign detect_push = pass_go;
    assign detect_word = {bin, peak_index, iteration[3:0], peak_amp[47:27], peak_amp[23:3]};

endmodule
