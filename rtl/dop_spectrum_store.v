// ----------------------------------------------------------------------------
// dop_spectrum_store.v  Three rotating spectrum buffers and read path
// ----------------------------------------------------------------------------

module dop_spectrum_store (
    input         clk,
    input         rst_n,
    input         scan_en,

    output        tr_ready,
    input         tr_we,
    input  [5:0]  tr_addr,
    input  [47:0] tr_wdata,
    input         tr_done,

    output        bin_pending,
    input         buffer_take,
    input         buffer_swap,

    input         source_read,
    input  [5:0]  source_addr,
    output [47:0] source_data,

    input         dest_write,
    input  [5:0]  dest_addr,
    input  [47:0] dest_data
);

    // ------------------------------------------------------------------------
    // Buffer roles
    // ------------------------------------------------------------------------

    reg  [2:0]  target_sel;
    reg  [2:0]  source_sel;
    reg  [2:0]  dest_sel;
    reg         target_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_sel <= 3'b001;
            source_sel <= 3'b010;
            dest_sel   <= 3'b100;
        end else if (buffer_take) begin
            source_sel <= target_sel;
            dest_sel   <= source_sel;
            target_sel <= dest_sel;
        end else if (buffer_swap) begin
            source_sel <= dest_sel;
            dest_sel   <= source_sel;
        end
    end

    // Target ownership
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            target_free <= 1'b1;
        else if (buffer_take)
            target_free <= 1'b1;
        else if (tr_done)
            target_free <= 1'b0;
    end

    assign tr_ready    = target_free;
    assign bin_pending = ~target_free;

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    wire [2:0]  target_write = target_sel & {3{tr_we}};
    wire [2:0]  source_fetch = source_sel & {3{source_read}};
    wire [2:0]  dest_store   = dest_sel & {3{dest_write}};
    wire [2:0]  buffer_write = target_write | dest_store;
    wire [2:0]  buffer_enable = buffer_write | source_fetch;

    wire [5:0]  addr0 = ({6{target_sel[0]}} & tr_addr) | ({6{source_sel[0]}} & source_addr) | ({6{dest_sel[0]}} & dest_addr);
    wire [5:0]  addr1 = ({6{target_sel[1]}} & tr_addr) | ({6{source_sel[1]}} & source_addr) | ({6{dest_sel[1]}} & dest_addr);
    wire [5:0]  addr2 = ({6{target_sel[2]}} & tr_addr) | ({6{source_sel[2]}} & source_addr) | ({6{dest_sel[2]}} & dest_addr);

    wire [47:0] word0 = target_sel[0] ? tr_wdata : dest_data;
    wire [47:0] word1 = target_sel[1] ? tr_wdata : dest_data;
    wire [47:0] word2 = target_sel[2] ? tr_wdata : dest_data;

    wire [63:0] rdata0;
    wire [63:0] rdata1;
    wire [63:0] rdata2;

    dop_sram_64x64 u_buffer0 (
        .clk    (clk),
        .enable (buffer_enable[0]),
        .write  (buffer_write[0]),
        .addr   (addr0),
        .wdata  ({16'd0, word0}),
        .wmask  ({64{1'b1}}),
        .rdata  (rdata0)
    );

    dop_sram_64x64 u_buffer1 (
        .clk    (clk),
        .enable (buffer_enable[1]),
        .write  (buffer_write[1]),
        .addr   (addr1),
        .wdata  ({16'd0, word1}),
        .wmask  ({64{1'b1}}),
        .rdata  (rdata1)
    );

    dop_sram_64x64 u_buffer2 (
        .clk    (clk),
        .enable (buffer_enable[2]),
        .write  (buffer_write[2]),
        .addr   (addr2),
        .wdata  ({16'd0, word2}),
        .wmask  ({64{1'b1}}),
        .rdata  (rdata2)
    );

    // ------------------------------------------------------------------------
    // Read select pipeline
    // ------------------------------------------------------------------------

    reg         read_q1;
    reg         read_q2;
    reg  [2:0]  select_q1;
    reg  [2:0]  select_q2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q1   <= 1'b0;
            read_q2   <= 1'b0;
            select_q1 <= 3'b000;
            select_q2 <= 3'b000;
        end else begin
            read_q1   <= source_read;
            read_q2   <= read_q1;
            select_q1 <= source_sel;
            select_q2 <= select_q1;
        end
    end

    wire gated_clk;

    dop_clock_gate u_gate (
        .clk       (clk),
        .enable    (read_q1 | read_q2),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Capture and read mux
    // ------------------------------------------------------------------------

    // Each DOUT goes straight into its own register because the macro leaves
    // little more than a wire's delay of the cycle at the slow corner.
    reg  [47:0] capture0;
    reg  [47:0] capture1;
    reg  [47:0] capture2;
    reg  [47:0] source_word;

    always @(posedge gated_clk) begin
        capture0    <= rdata0[47:0];
        capture1    <= rdata1[47:0];
        capture2    <= rdata2[47:0];
        source_word <= ({48{select_q2[0]}} & capture0)
                     | ({48{select_q2[1]}} & capture1)
                     | ({48{select_q2[2]}} & capture2);
    end

    assign source_data = source_word;

endmodule
