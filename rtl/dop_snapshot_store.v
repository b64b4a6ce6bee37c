// ----------------------------------------------------------------------------
// dop_snapshot_store.v  Ping-pong snapshot SRAMs with capture
// ----------------------------------------------------------------------------

module dop_snapshot_store (
    input  wire        clk,

    input  wire        wr_enable,
    input  wire        wr_select,
    input  wire [7:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire [63:0] wr_mask,

    input  wire        rd_enable,
    input  wire        rd_select,
    input  wire [7:0]  rd_addr,
    output wire [63:0] rd_data0,
    output wire [63:0] rd_data1
);

    // ------------------------------------------------------------------------
    // Port steering
    // ------------------------------------------------------------------------

    wire write0 = wr_enable & ~wr_select;
    wire write1 = wr_enable &  wr_select;
    wire read0  = rd_enable & ~rd_select;
    wire read1  = rd_enable &  rd_select;

    wire [63:0] dout0;
    wire [63:0] dout1;

    dop_sram_256x64 u_snapshot0 (
        .clk    (clk),
        .enable (write0 | read0),
        .write  (write0),
        .addr   (write0 ? wr_addr : rd_addr),
        .wdata  (wr_data),
        .wmask  (wr_mask),
        .rdata  (dout0)
    );

    dop_sram_256x64 u_snapshot1 (
        .clk    (clk),
        .enable (write1 | read1),
        .write  (write1),
        .addr   (write1 ? wr_addr : rd_addr),
        .wdata  (wr_data),
        .wmask  (wr_mask),
        .rdata  (dout1)
    );

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    reg [63:0] capture0;
    reg [63:0] capture1;

    always @(posedge clk) begin
        capture0 <= dout0;
        capture1 <= dout1;
    end

    assign rd_data0 = capture0;
    assign rd_data1 = capture1;

endmodule
