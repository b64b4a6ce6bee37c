// ----------------------------------------------------------------------------
// dop_segment_writer.v  Sample intake and snapshot ownership
// ----------------------------------------------------------------------------

module dop_segment_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_enable,

    input  wire        s_valid,
    output reg         s_ready,
    input  wire [31:0] s_data,
    input  wire [11:0] s_bin,
    input  wire [5:0]  s_chirp,

    output wire        wr_enable,
    output wire        wr_select,
    output wire [7:0]  wr_addr,
    output wire [63:0] wr_data,
    output wire [63:0] wr_mask,

    output wire        snap_valid,
    output wire        snap_select,
    output wire [8:0]  snap_segment,
    input  wire        snap_release,
    output wire        snap_pending,

    output reg         seg_mismatch_set,
    output reg         duplicate_set
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        in_valid_raw;
    reg        ready_seen;
    reg [31:0] in_data;
    reg [11:0] in_bin;
    reg [5:0]  in_chirp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_raw <= 1'b0;
            ready_seen   <= 1'b0;
        end else begin
            in_valid_raw <= s_valid;
            ready_seen   <= s_ready;
        end
    end

    always @(posedge clk) begin
        in_data  <= s_data;
        in_bin   <= s_bin;
        in_chirp <= s_chirp;
    end

    wire        in_valid = in_valid_raw & ready_seen;
    wire [49:0] in_word  = {in_bin, in_chirp, in_data};

    // ------------------------------------------------------------------------
    // Clock gate for the sample path
    // ------------------------------------------------------------------------

    reg  b_valid;
    wire path_clk;

    // The gate stays open through the reset and one cycle after it, so that a
    // simulator that starts with the reset already low still clears the
    // written map. The hold comes from a flop rather than the reset net, so
    // that the gate enable is an ordinary timed path from a clk register.
    reg reset_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_hold <= 1'b1;
        else
            reset_hold <= 1'b0;
    end

    dop_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid | b_valid | reset_hold),
        .scan_en   (scan_en),
        .gated_clk (path_clk)
    );

    // ------------------------------------------------------------------------
    // Snapshot ownership state
    // ------------------------------------------------------------------------

    reg  [1:0] full;
    reg        write_sel;
    reg        read_sel;
    reg        open_valid;
    reg  [8:0] open_segment;
    reg  [8:0] sample_count;
    reg  [8:0] segment0;
    reg  [8:0] segment1;

    reg  [49:0] b_word;
    wire [31:0] b_data  = b_word[31:0];
    wire [5:0]  b_chirp = b_word[37:32];
    wire [11:0] b_bin   = b_word[49:38];
    wire [8:0]  b_index = {b_bin[2:0], b_chirp};

    wire closing    = b_valid & (sample_count == 9'd511);
    wire other_free = ~full[~write_sel];

    // ------------------------------------------------------------------------
    // Ready for the next cycle
    // ------------------------------------------------------------------------

    // Samples already accepted but not yet counted, including one that may
    // transfer at this edge, must all fit in the snapshots owned by the
    // writer before s_ready is raised again. Every sample that transfers is
    // then written two cycles later without a wait, so no buffer is needed.
    wire [1:0] pending    = {1'b0, b_valid} + {1'b0, in_valid} + {1'b0, s_ready};
    wire [9:0] fill_level = {1'b0, sample_count} + {8'd0, pending};
    wire       space_ok   = other_free | (~full[write_sel] & (fill_level <= 10'd511));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s_ready <= 1'b0;
        else
            s_ready <= cfg_enable & space_ok;
    end

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            b_valid <= 1'b0;
        else
            b_valid <= in_valid;
    end

    always @(posedge path_clk) begin
        if (in_valid)
            b_word <= in_word;
    end

    assign wr_enable = b_valid;
    assign wr_select = write_sel;
    assign wr_addr   = {b_bin[2:0], b_chirp[5:1]};
    assign wr_data   = {b_data, b_data};
    assign wr_mask   = b_chirp[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // ------------------------------------------------------------------------
    // Written map
    // ------------------------------------------------------------------------

    reg [511:0] written;

    always @(posedge path_clk or negedge rst_n) begin
        if (!rst_n)
            written <= 512'd0;
        else if (closing)
            written <= 512'd0;
        else if (b_valid)
            written[b_index] <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Status flags
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_mismatch_set <= 1'b0;
            duplicate_set    <= 1'b0;
        end else begin
            seg_mismatch_set <= b_valid & open_valid & (b_bin[11:3] != open_segment);
            duplicate_set    <= b_valid & written[b_index];
        end
    end

    // ------------------------------------------------------------------------
    // Segment count and ownership
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full         <= 2'b00;
            write_sel    <= 1'b0;
            read_sel     <= 1'b0;
            open_valid   <= 1'b0;
            open_segment <= 9'd0;
            sample_count <= 9'd0;
            segment0     <= 9'd0;
            segment1     <= 9'd0;
        end else begin
            if (b_valid) begin
                sample_count <= sample_count + 9'd1;
                if (!open_valid) begin
                    open_valid   <= 1'b1;
                    open_segment <= b_bin[11:3];
                end
            end

            if (closing) begin
                open_valid      <= 1'b0;
                write_sel       <= ~write_sel;
                full[write_sel] <= 1'b1;
                if (write_sel)
                    segment1 <= open_segment;
                else
                    segment0 <= open_segment;
            end

            if (snap_release) begin
                full[read_sel] <= 1'b0;
                read_sel       <= ~read_sel;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Hand-over to the transform
    // ------------------------------------------------------------------------

    assign snap_valid   = full[read_sel];
    assign snap_select  = read_sel;
    assign snap_segment = read_sel ? segment1 : segment0;
    assign snap_pending = |full;

endmodule
