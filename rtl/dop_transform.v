// ----------------------------------------------------------------------------
// dop_transform.v  Transform sequencer, lanes and first peak search
// ----------------------------------------------------------------------------

module dop_transform #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                snap_valid,
    input  wire                snap_select,
    input  wire [8:0]          snap_segment,
    output reg                 snap_release,

    output wire                rd_enable,
    output wire                rd_select,
    output wire [7:0]          rd_addr,
    input  wire [63:0]         rd_data0,
    input  wire [63:0]         rd_data1,

    output wire                tw_enable,
    output wire [4:0]          tw_pair_base,
    output wire [5:0]          tw_chirp,
    input  wire [LANES*24-1:0] twiddle,

    input  wire                tr_ready,
    output reg                 tr_we,
    output reg  [5:0]          tr_addr,
    output reg  [47:0]         tr_wdata,
    output reg                 tr_done,
    output reg  [11:0]         tr_bin,
    output reg  [5:0]          tr_peak_index,
    output reg  [47:0]         tr_peak_amp,
    output reg  [47:0]         tr_peak_power,

    output wire                busy
);

    localparam integer GROUPS     = (32 + LANES - 1) / LANES;
    localparam integer LAST_INDEX = GROUPS - 1;
    localparam integer LAST_WRITE = 2 * LANES - 1;
    localparam integer LANE_COUNT = LANES;
    localparam [4:0]   LAST_GROUP = LAST_INDEX[4:0];
    localparam [4:0]   BASE_STEP  = LANE_COUNT[4:0];
    localparam [2:0]   FINAL_ITEM = LAST_WRITE[2:0];

    localparam S_IDLE  = 3'd0;
    localparam S_WAIT  = 3'd1;
    localparam S_SWEEP = 3'd2;
    localparam S_DRAIN = 3'd3;
    localparam S_GAP   = 3'd4;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    reg [2:0] state;
    reg       snap_sel;
    reg [2:0] bin;
    reg       seq_valid;
    reg [5:0] seq_chirp;
    reg [4:0] seq_group;
    reg [4:0] seq_base;

    wire seq_first    = (seq_chirp == 6'd0);
    wire seq_last     = (seq_chirp == 6'd63);
    wire seq_bin_last = seq_last & (seq_group == LAST_GROUP);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= S_IDLE;
            snap_sel     <= 1'b0;
            bin          <= 3'd0;
            seq_group    <= 5'd0;
            snap_release <= 1'b0;
            tr_bin       <= 12'd0;
        end else begin
            snap_release <= 1'b0;

            case (state)
                // The writer sees a release only at the end of its pulse
                S_IDLE: begin
                    if (snap_valid & ~snap_release) begin
                        snap_sel <= snap_select;
                        bin      <= 3'd0;
                        tr_bin   <= {snap_segment, 3'd0};
                        state    <= S_WAIT;
                    end
                end

                S_WAIT: begin
                    if (tr_ready) begin
                        seq_group <= 5'd0;
                        state     <= S_SWEEP;
                    end
                end

                S_SWEEP: begin
                    if (seq_last) begin
                        seq_group <= seq_group + 5'd1;
                        if (seq_group == LAST_GROUP)
                            state <= S_DRAIN;
                    end
                end

                S_DRAIN: begin
                    if (tr_done) begin
                        if (bin == 3'd7) begin
                            snap_release <= 1'b1;
                            state        <= S_IDLE;
                        end else begin
                            bin            <= bin + 3'd1;
                            tr_bin[2:0]    <= bin + 3'd1;
                            state          <= S_GAP;
                        end
                    end
                end

                // tr_ready still shows the old target in the tr_done cycle
                default: begin
                    state <= S_WAIT;
                end
            endcase
        end
    end

    // The read enable, chirp and pair base decide the twiddle banks' enable
    // and address, so the main reset clears them at a clk edge and never
    // inside a bank's setup window.
    always @(posedge clk) begin
        if (!rst_n) begin
            seq_valid <= 1'b0;
            seq_chirp <= 6'd0;
            seq_base  <= 5'd0;
        end else begin
            case (state)
                S_WAIT: begin
                    if (tr_ready) begin
                        seq_valid <= 1'b1;
                        seq_chirp <= 6'd0;
                        seq_base  <= 5'd0;
                    end
                end

                S_SWEEP: begin
                    seq_chirp <= seq_chirp + 6'd1;
                    if (seq_last) begin
                        seq_base <= seq_base + BASE_STEP;
                        if (seq_group == LAST_GROUP)
                            seq_valid <= 1'b0;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    assign busy = (state != S_IDLE) | snap_release;

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    assign rd_enable    = seq_valid;
    assign rd_select    = snap_sel;
    assign rd_addr      = {bin, seq_chirp[5:1]};
    assign tw_enable    = seq_valid;
    assign tw_pair_base = seq_base;
    assign tw_chirp     = seq_chirp;

    // ------------------------------------------------------------------------
    // Marker pipeline
    // ------------------------------------------------------------------------

    wire [LANES-1:0] seq_active;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_active
            localparam [5:0] OFFSET = l;
            wire       [5:0] pair   = {1'b0, seq_base} + OFFSET;
            assign seq_active[l] = (pair <= 6'd31);
        end
    endgenerate

    // Stage k holds the markers of the chirp whose data sits in the
    // registers of stage k: 1 macro output, 2 capture, 3 sample and twiddle,
    // 4 products, 5 terms, 6 accumulators.
    reg [5:1]       mark_valid;
    reg [5:1]       mark_first;
    reg [5:1]       mark_last;
    reg [7:1]       mark_bin_last;
    reg [2:1]       mark_half;
    reg [4:0]       mark_base   [1:7];
    reg [LANES-1:0] mark_active [1:6];
    reg             hold_now;
    reg             hold_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_valid <= 5'd0;
            hold_now   <= 1'b0;
            hold_done  <= 1'b0;
        end else begin
            mark_valid <= {mark_valid[4:1], seq_valid};
            hold_now   <= mark_valid[5] & mark_last[5];
            hold_done  <= hold_now;
        end
    end

    integer k;

    always @(posedge clk) begin
        mark_first    <= {mark_first[4:1], seq_first};
        mark_last     <= {mark_last[4:1], seq_last};
        mark_bin_last <= {mark_bin_last[6:1], seq_bin_last};
        mark_half     <= {mark_half[1], seq_chirp[0]};
        mark_base[1]   <= seq_base;
        mark_active[1] <= seq_active;
        for (k = 2; k <= 7; k = k + 1)
            mark_base[k] <= mark_base[k-1];
        for (k = 2; k <= 6; k = k + 1)
            mark_active[k] <= mark_active[k-1];
    end

    // ------------------------------------------------------------------------
    // Sample register
    // ------------------------------------------------------------------------

    reg  [31:0] sample;
    wire [63:0] snapshot_word = snap_sel ? rd_data1 : rd_data0;

    always @(posedge clk) begin
        if (mark_valid[2])
            sample <= mark_half[2] ? snapshot_word[63:32] : snapshot_word[31:0];
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [LANES*27-1:0] sum_plus_re;
    wire [LANES*27-1:0] sum_plus_im;
    wire [LANES*27-1:0] sum_minus_re;
    wire [LANES*27-1:0] sum_minus_im;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            dop_lane u_lane (
                .clk               (clk),
                .scan_en           (scan_en),
                .product_enable    (mark_valid[3] & mark_active[3][l]),
                .term_enable       (mark_valid[4] & mark_active[4][l]),
                .accumulate_enable (mark_valid[5] & mark_active[5][l]),
                .accumulate_first  (mark_first[5]),
                .hold_enable       (hold_now & mark_active[6][l]),
                .sample            (sample),
                .twiddle           (twiddle[l*24 +: 24]),
                .plus_re           (sum_plus_re[l*27 +: 27]),
                .plus_im           (sum_plus_im[l*27 +: 27]),
                .minus_re          (sum_minus_re[l*27 +: 27]),
                .minus_im          (sum_minus_im[l*27 +: 27])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write sequence
    // ------------------------------------------------------------------------

    reg       write_active;
    reg [2:0] write_count;
    reg [4:0] write_base;
    reg       write_bin_last;

    wire      write_final = (write_count == FINAL_ITEM);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_active   <= 1'b0;
            write_count    <= 3'd0;
            write_base     <= 5'd0;
            write_bin_last <= 1'b0;
        end else if (hold_done) begin
            write_active   <= 1'b1;
            write_count    <= 3'd0;
            write_base     <= mark_base[7];
            write_bin_last <= mark_bin_last[7];
        end else if (write_active) begin
            write_count <= write_count + 3'd1;
            if (write_final)
                write_active <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Sum select
    // ------------------------------------------------------------------------

    wire [1:0] write_lane  = write_count[2:1];
    wire [5:0] select_pair = {1'b0, write_base} + {4'd0, write_lane};
    reg [26:0] select_re;
    reg [26:0] select_im;
    integer    i;

    always @(*) begin
        select_re = 27'd0;
        select_im = 27'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (write_lane == i[1:0]) begin
                select_re = write_count[0] ? sum_minus_re[i*27 +: 27] : sum_plus_re[i*27 +: 27];
                select_im = write_count[0] ? sum_minus_im[i*27 +: 27] : sum_plus_im[i*27 +: 27];
            end
        end
    end

    reg        w1_we;
    reg        w1_bin_last;
    reg [5:0]  w1_index;
    reg [26:0] w1_re;
    reg [26:0] w1_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w1_we       <= 1'b0;
            w1_bin_last <= 1'b0;
        end else begin
            w1_we       <= write_active & (select_pair <= 6'd31);
            w1_bin_last <= write_active & write_final & write_bin_last;
        end
    end

    always @(posedge clk) begin
        if (write_active) begin
            w1_re    <= select_re;
            w1_im    <= select_im;
            w1_index <= write_count[0] ? {1'b0, ~select_pair[4:0]} : {1'b1, select_pair[4:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Round
    // ------------------------------------------------------------------------

    // The lanes hand over accumulator bits 35:9. Adding 512 and shifting by
    // ten equals bits 35:10 plus bit 9.
    reg        w2_we;
    reg        w2_bin_last;
    reg [5:0]  w2_index;
    reg [25:0] w2_re;
    reg [25:0] w2_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w2_we       <= 1'b0;
            w2_bin_last <= 1'b0;
        end else begin
            w2_we       <= w1_we;
            w2_bin_last <= w1_bin_last;
        end
    end

    always @(posedge clk) begin
        if (w1_we) begin
            w2_index <= w1_index;
            w2_re    <= w1_re[26:1] + {25'd0, w1_re[0]};
            w2_im    <= w1_im[26:1] + {25'd0, w1_im[0]};
        end
    end

    // ------------------------------------------------------------------------
    // Saturate and write
    // ------------------------------------------------------------------------

    function [23:0] saturate;
        input [25:0] value;
        begin
            if (!value[25] && (value[24:23] != 2'b00))
                saturate = 24'h7FFFFF;
            else if (value[25] && (value[24:23] != 2'b11))
                saturate = 24'h800000;
            else
                saturate = value[23:0];
        end
    endfunction

    reg w3_bin_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tr_we       <= 1'b0;
            w3_bin_last <= 1'b0;
        end else begin
            tr_we       <= w2_we;
            w3_bin_last <= w2_bin_last;
        end
    end

    always @(posedge clk) begin
        if (w2_we) begin
            tr_addr  <= w2_index;
            tr_wdata <= {saturate(w2_re), saturate(w2_im)};
        end
    end

    // ------------------------------------------------------------------------
    // Power, partial squares
    // ------------------------------------------------------------------------

    // Each 24-bit component is split into a signed high and an unsigned low
    // half so that every product stays 12x13 bits wide.
    wire signed [11:0] i_high = tr_wdata[47:36];
    wire signed [12:0] i_low  = {1'b0, tr_wdata[35:24]};
    wire signed [11:0] q_high = tr_wdata[23:12];
    wire signed [12:0] q_low  = {1'b0, tr_wdata[11:0]};

    reg               p1_valid;
    reg               p1_bin_last;
    reg        [5:0]  p1_index;
    reg        [47:0] p1_amp;
    reg signed [23:0] p1_i_hh;
    reg signed [24:0] p1_i_hl;
    reg signed [25:0] p1_i_ll;
    reg signed [23:0] p1_q_hh;
    reg signed [24:0] p1_q_hl;
    reg signed [25:0] p1_q_ll;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid    <= 1'b0;
            p1_bin_last <= 1'b0;
        end else begin
            p1_valid    <= tr_we;
            p1_bin_last <= w3_bin_last;
        end
    end

    always @(posedge clk) begin
        if (tr_we) begin
            p1_index <= tr_addr;
            p1_amp   <= tr_wdata;
            p1_i_hh  <= i_high * i_high;
            p1_i_hl  <= i_high * i_low;
            p1_i_ll  <= i_low * i_low;
            p1_q_hh  <= q_high * q_high;
            p1_q_hl  <= q_high * q_low;
            p1_q_ll  <= q_low * q_low;
        end
    end

    // ------------------------------------------------------------------------
    // Power, component squares
    // ------------------------------------------------------------------------

    wire [47:0] square_i = {p1_i_hh, 24'd0} + {{10{p1_i_hl[24]}}, p1_i_hl, 13'd0} + {22'd0, p1_i_ll};
    wire [47:0] square_q = {p1_q_hh, 24'd0} + {{10{p1_q_hl[24]}}, p1_q_hl, 13'd0} + {22'd0, p1_q_ll};

    reg        p2_valid;
    reg        p2_bin_last;
    reg [5:0]  p2_index;
    reg [47:0] p2_amp;
    reg [47:0] p2_square_i;
    reg [47:0] p2_square_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_valid    <= 1'b0;
            p2_bin_last <= 1'b0;
        end else begin
            p2_valid    <= p1_valid;
            p2_bin_last <= p1_bin_last;
        end
    end

    always @(posedge clk) begin
        if (p1_valid) begin
            p2_index    <= p1_index;
            p2_amp      <= p1_amp;
            p2_square_i <= square_i;
            p2_square_q <= square_q;
        end
    end

    // ------------------------------------------------------------------------
    // Power, sum
    // ------------------------------------------------------------------------

    // Each square is below 2^47 and their sum at most 2^47, so 48 bits
    // hold every value exactly.
    reg        p3_valid;
    reg        p3_bin_last;
    reg [5:0]  p3_index;
    reg [47:0] p3_amp;
    reg [47:0] p3_power;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p3_valid    <= 1'b0;
            p3_bin_last <= 1'b0;
        end else begin
            p3_valid    <= p2_valid;
            p3_bin_last <= p2_bin_last;
        end
    end

    always @(posedge clk) begin
        if (p2_valid) begin
            p3_index <= p2_index;
            p3_amp   <= p2_amp;
            p3_power <= p2_square_i + p2_square_q;
        end
    end

    // ------------------------------------------------------------------------
    // First peak search
    // ------------------------------------------------------------------------

    reg  best_valid;

    wire better = ~best_valid
                | (p3_power > tr_peak_power)
                | ((p3_power == tr_peak_power) & (p3_index < tr_peak_index));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid    <= 1'b0;
            tr_done       <= 1'b0;
            tr_peak_index <= 6'd0;
            tr_peak_amp   <= 48'd0;
            tr_peak_power <= 48'd0;
        end else begin
            tr_done <= p3_bin_last;

            if (tr_done)
                best_valid <= 1'b0;
            else if (p3_valid & better)
                best_valid <= 1'b1;

            if (p3_valid & better) begin
                tr_peak_index <= p3_index;
                tr_peak_amp   <= p3_amp;
                tr_peak_power <= p3_power;
            end
        end
    end

endmodule
