// ----------------------------------------------------------------------------
// digenite_dop.v  Staggered-chirp Doppler reconstruction engine top
// ----------------------------------------------------------------------------

module digenite_dop #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        s_valid,
    output wire        s_ready,
    input  wire [31:0] s_data,
    input  wire [11:0] s_bin,
    input  wire [5:0]  s_chirp,

    output wire        d_valid,
    input  wire        d_ready,
    output wire [63:0] d_data,

    input  wire        c_clk,
    input  wire        c_rst_n,
    input  wire        c_req,
    input  wire        c_we,
    input  wire [11:0] c_addr,
    input  wire [31:0] c_wdata,
    output wire        c_ack,
    output wire [31:0] c_rdata,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire main_rst_n;
    wire ctrl_rst_n;
    wire main_active;
    wire ctrl_active;

    dop_reset_sync u_main_reset (
        .clk        (clk),
        .rst_n_raw  (rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (main_rst_n)
    );

    dop_reset_sync u_ctrl_reset (
        .clk        (c_clk),
        .rst_n_raw  (c_rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (ctrl_rst_n)
    );

    // Each domain sees the other reset only to clear its handshake state
    dop_sync #(
        .WIDTH (1)
    ) u_main_reset_to_ctrl (
        .clk      (c_clk),
        .rst_n    (ctrl_rst_n),
        .async_in (main_rst_n),
        .sync_out (main_active)
    );

    dop_sync #(
        .WIDTH (1)
    ) u_ctrl_reset_to_main (
        .clk      (clk),
        .rst_n    (main_rst_n),
        .async_in (ctrl_rst_n),
        .sync_out (ctrl_active)
    );

    // ------------------------------------------------------------------------
    // Control port
    // ------------------------------------------------------------------------

    wire        req_level;
    wire        held_we;
    wire [11:0] held_addr;
    wire [31:0] held_wdata;
    wire        ack_level;
    wire [31:0] held_rdata;

    dop_ctrl_port u_ctrl_port (
        .c_clk       (c_clk),
        .c_rst_n     (ctrl_rst_n),
        .main_active (main_active),
        .c_req       (c_req),
        .c_we        (c_we),
        .c_addr      (c_addr),
        .c_wdata     (c_wdata),
        .c_ack       (c_ack),
        .c_rdata     (c_rdata),
        .req_level   (req_level),
        .held_we     (held_we),
        .held_addr   (held_addr),
        .held_wdata  (held_wdata),
        .ack_level   (ack_level),
        .held_rdata  (held_rdata)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    wire         seg_mismatch_set;
    wire         duplicate_set;
    wire         snap_pending;
    wire         transform_busy;
    wire         clean_busy;
    wire         cfg_enable;
    wire [4:0]   cfg_max_iter;
    wire [255:0] cfg_threshold;
    wire         tw_req;
    wire         tw_we;
    wire [10:0]  tw_addr;
    wire [23:0]  tw_wdata;
    wire [23:0]  tw_rdata;
    wire         psf_req;
    wire         psf_we;
    wire [5:0]   psf_addr;
    wire [31:0]  psf_wdata;
    wire [31:0]  psf_rdata;

    dop_ctrl_regs u_ctrl_regs (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .scan_en          (scan_en),
        .ctrl_active      (ctrl_active),
        .req_level        (req_level),
        .held_we          (held_we),
        .held_addr        (held_addr),
        .held_wdata       (held_wdata),
        .ack_level        (ack_level),
        .held_rdata       (held_rdata),
        .seg_mismatch_set (seg_mismatch_set),
        .duplicate_set    (duplicate_set),
        .front_busy       (snap_pending | transform_busy),
        .clean_busy       (clean_busy),
        .cfg_enable       (cfg_enable),
        .cfg_max_iter     (cfg_max_iter),
        .cfg_threshold    (cfg_threshold),
        .tw_req           (tw_req),
        .tw_we            (tw_we),
        .tw_addr          (tw_addr),
        .tw_wdata         (tw_wdata),
        .tw_rdata         (tw_rdata),
        .psf_req          (psf_req),
        .psf_we           (psf_we),
        .psf_addr         (psf_addr),
        .psf_wdata        (psf_wdata),
        .psf_rdata        (psf_rdata)
    );

    // ------------------------------------------------------------------------
    // Segment writer and snapshots
    // ------------------------------------------------------------------------

    wire        wr_enable;
    wire        wr_select;
    wire [7:0]  wr_addr;
    wire [63:0] wr_data;
    wire [63:0] wr_mask;
    wire        snap_valid;
    wire        snap_select;
    wire [8:0]  snap_segment;
    wire        snap_release;
    wire        rd_enable;
    wire        rd_select;
    wire [7:0]  rd_addr;
    wire [63:0] rd_data0;
    wire [63:0] rd_data1;

    dop_segment_writer u_writer (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .scan_en          (scan_en),
        .cfg_enable       (cfg_enable),
        .s_valid          (s_valid),
        .s_ready          (s_ready),
        .s_data           (s_data),
        .s_bin            (s_bin),
        .s_chirp          (s_chirp),
        .wr_enable        (wr_enable),
        .wr_select        (wr_select),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .wr_mask          (wr_mask),
        .snap_valid       (snap_valid),
        .snap_select      (snap_select),
        .snap_segment     (snap_segment),
        .snap_release     (snap_release),
        .snap_pending     (snap_pending),
        .seg_mismatch_set (seg_mismatch_set),
        .duplicate_set    (duplicate_set)
    );

    dop_snapshot_store u_snapshot (
        .clk       (clk),
        .wr_enable (wr_enable),
        .wr_select (wr_select),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .wr_mask   (wr_mask),
        .rd_enable (rd_enable),
        .rd_select (rd_select),
        .rd_addr   (rd_addr),
        .rd_data0  (rd_data0),
        .rd_data1  (rd_data1)
    );

    // ------------------------------------------------------------------------
    // Twiddles and transform
    // ------------------------------------------------------------------------

    wire                tw_enable;
    wire [4:0]          tw_pair_base;
    wire [5:0]          tw_chirp;
    wire [LANES*24-1:0] twiddle;
    wire                tr_ready;
    wire                tr_we;
    wire [5:0]          tr_addr;
    wire [47:0]         tr_wdata;
    wire                tr_done;
    wire [11:0]         tr_bin;
    wire [5:0]          tr_peak_index;
    wire [47:0]         tr_peak_amp;
    wire [47:0]         tr_peak_power;

    dop_twiddle_store #(
        .LANES (LANES)
    ) u_twiddle (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .rd_enable    (tw_enable),
        .rd_pair_base (tw_pair_base),
        .rd_chirp     (tw_chirp),
        .twiddle      (twiddle),
        .ctrl_req     (tw_req),
        .ctrl_we      (tw_we),
        .ctrl_addr    (tw_addr),
        .ctrl_wdata   (tw_wdata),
        .ctrl_rdata   (tw_rdata)
    );

    dop_transform #(
        .LANES (LANES)
    ) u_transform (
        .clk           (clk),
        .rst_n         (main_rst_n),
        .scan_en       (scan_en),
        .snap_valid    (snap_valid),
        .snap_select   (snap_select),
        .snap_segment  (snap_segment),
        .snap_release  (snap_release),
        .rd_enable     (rd_enable),
        .rd_select     (rd_select),
        .rd_addr       (rd_addr),
        .rd_data0      (rd_data0),
        .rd_data1      (rd_data1),
        .tw_enable     (tw_enable),
        .tw_pair_base  (tw_pair_base),
        .tw_chirp      (tw_chirp),
        .twiddle       (twiddle),
        .tr_ready      (tr_ready),
        .tr_we         (tr_we),
        .tr_addr       (tr_addr),
        .tr_wdata      (tr_wdata),
        .tr_done       (tr_done),
        .tr_bin        (tr_bin),
        .tr_peak_index (tr_peak_index),
        .tr_peak_amp   (tr_peak_amp),
        .tr_peak_power (tr_peak_power),
        .busy          (transform_busy)
    );

    // ------------------------------------------------------------------------
    // Spectrum buffers, CLEAN and detection output
    // ------------------------------------------------------------------------

    wire        bin_pending;
    wire        buffer_take;
    wire        buffer_swap;
    wire        source_read;
    wire [5:0]  source_addr;
    wire [47:0] source_data;
    wire        dest_write;
    wire [5:0]  dest_addr;
    wire [47:0] dest_data;
    wire        detect_push;
    wire [63:0] detect_word;
    wire        detect_room;
    wire        detect_holding;

    dop_spectrum_store u_spectrum (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_en     (scan_en),
        .tr_ready    (tr_ready),
        .tr_we       (tr_we),
        .tr_addr     (tr_addr),
        .tr_wdata    (tr_wdata),
        .tr_done     (tr_done),
        .bin_pending (bin_pending),
        .buffer_take (buffer_take),
        .buffer_swap (buffer_swap),
        .source_read (source_read),
        .source_addr (source_addr),
        .source_data (source_data),
        .dest_write  (dest_write),
        .dest_addr   (dest_addr),
        .dest_data   (dest_data)
    );

    dop_clean u_clean (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .scan_en        (scan_en),
        .tr_done        (tr_done),
        .tr_bin         (tr_bin),
        .tr_peak_index  (tr_peak_index),
        .tr_peak_amp    (tr_peak_amp),
        .tr_peak_power  (tr_peak_power),
        .cfg_max_iter   (cfg_max_iter),
        .cfg_threshold  (cfg_threshold),
        .psf_req        (psf_req),
        .psf_we         (psf_we),
        .psf_addr       (psf_addr),
        .psf_wdata      (psf_wdata),
        .psf_rdata      (psf_rdata),
        .clean_busy     (clean_busy),
        .bin_pending    (bin_pending),
        .buffer_take    (buffer_take),
        .buffer_swap    (buffer_swap),
        .source_read    (source_read),
        .source_addr    (source_addr),
        .source_data    (source_data),
        .dest_write     (dest_write),
        .dest_addr      (dest_addr),
        .dest_data      (dest_data),
        .detect_room    (detect_room),
        .detect_holding (detect_holding),
        .detect_push    (detect_push),
        .detect_word    (detect_word)
    );

    dop_detect_out u_detect (
        .clk            (clk),
        .rst_n          (main_rst_n),
        .detect_push    (detect_push),
        .detect_word    (detect_word),
        .detect_room    (detect_room),
        .detect_holding (detect_holding),
        .d_valid        (d_valid),
        .d_data         (d_data),
        .d_ready        (d_ready)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched in the layout, which also drives these outputs
    assign scan_out = 8'd0;

endmodule
