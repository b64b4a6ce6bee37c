// ----------------------------------------------------------------------------
// dop_twiddle_store.v  Twiddle banks, capture and bank mux
// ----------------------------------------------------------------------------

module dop_twiddle_store #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  rd_enable,
    input  wire [4:0]            rd_pair_base,
    input  wire [5:0]            rd_chirp,
    output wire [LANES*24-1:0]   twiddle,

    input  wire                  ctrl_req,
    input  wire                  ctrl_we,
    input  wire [10:0]           ctrl_addr,
    input  wire [23:0]           ctrl_wdata,
    output reg  [23:0]           ctrl_rdata
);

    // ------------------------------------------------------------------------
    // Bank addresses for the transform
    // ------------------------------------------------------------------------

    // The pairs of one group span at most two consecutive values of q, and
    // these always sit in different banks.
    localparam integer LAST_LANE   = LANES - 1;
    localparam [5:0]   LAST_OFFSET = LAST_LANE[5:0];

    wire [5:0] pair_last  = {1'b0, rd_pair_base} + LAST_OFFSET;
    wire [3:0] q_first    = rd_pair_base[4:1];
    wire [3:0] q_last     = pair_last[4:1];
    wire       last_valid = (pair_last <= 6'd31);

    // ------------------------------------------------------------------------
    // Control access decode
    // ------------------------------------------------------------------------

    wire [1:0] ctrl_bank = ctrl_addr[8:7];
    wire [7:0] ctrl_word = {ctrl_addr[10:9], ctrl_addr[5:0]};
    wire       ctrl_half = ctrl_addr[6];

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    wire [3:0]  bank_enable;
    wire [3:0]  bank_write;
    wire [31:0] bank_addr;
    wire [47:0] bank_wdata = {ctrl_wdata, ctrl_wdata};
    wire [47:0] bank_wmask = ctrl_half ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_port
            wire       use_first = (q_first[1:0] == b);
            wire       use_last  = (q_last[1:0] == b) & last_valid;
            wire [7:0] read_word = use_first ? {q_first[3:2], rd_chirp} : {q_last[3:2], rd_chirp};
            wire       ctrl_hit  = ctrl_req & (ctrl_bank == b);

            assign bank_enable[b]       = ctrl_req ? ctrl_hit : (rd_enable & (use_first | use_last));
            assign bank_write[b]        = ctrl_hit & ctrl_we;
            assign bank_addr[b*8 +: 8]  = ctrl_req ? ctrl_word : read_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [47:0] dout0;
    wire [47:0] dout1;
    wire [47:0] dout2;
    wire [47:0] dout3;

    dop_sram_256x48 u_bank0 (
        .clk    (clk),
        .enable (bank_enable[0]),
        .write  (bank_write[0]),
        .addr   (bank_addr[7:0]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (dout0)
    );

    dop_sram_256x48 u_bank1 (
        .clk    (clk),
        .enable (bank_enable[1]),
        .write  (bank_write[1]),
        .addr   (bank_addr[15:8]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (dout1)
    );

    dop_sram_256x48 u_bank2 (
        .clk    (clk),
        .enable (bank_enable[2]),
        .write  (bank_write[2]),
        .addr   (bank_addr[23:16]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (dout2)
    );

    dop_sram_256x48 u_bank3 (
        .clk    (clk),
        .enable (bank_enable[3]),
        .write  (bank_write[3]),
        .addr   (bank_addr[31:24]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (dout3)
    );

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    reg [47:0] capture0;
    reg [47:0] capture1;
    reg [47:0] capture2;
    reg [47:0] capture3;

    always @(posedge clk) begin
        capture0 <= dout0;
        capture1 <= dout1;
        capture2 <= dout2;
        capture3 <= dout3;
    end

    wire [191:0] capture_all = {capture3, capture2, capture1, capture0};

    // ------------------------------------------------------------------------
    // Select pipeline
    // ------------------------------------------------------------------------

    reg             read_stage1;
    reg             read_stage2;
    reg             ctrl_read1;
    reg             ctrl_read2;
    reg [2:0]       ctrl_select1;
    reg [2:0]       ctrl_select2;
    reg [LANES*3-1:0] lane_select1;
    reg [LANES*3-1:0] lane_select2;

    wire [LANES*3-1:0] lane_select0;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_select
            localparam [2:0] OFFSET = l;
            wire       [2:0] pair   = rd_pair_base[2:0] + OFFSET;
            assign lane_select0[l*3 +: 3] = pair[2:0];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            ctrl_read1  <= 1'b0;
            ctrl_read2  <= 1'b0;
        end else begin
            read_stage1 <= rd_enable & ~ctrl_req;
            read_stage2 <= read_stage1;
            ctrl_read1  <= ctrl_req & ~ctrl_we;
            ctrl_read2  <= ctrl_read1;
        end
    end

    always @(posedge clk) begin
        lane_select1 <= lane_select0;
        lane_select2 <= lane_select1;
        ctrl_select1 <= {ctrl_bank, ctrl_half};
        ctrl_select2 <= ctrl_select1;
    end

    // ------------------------------------------------------------------------
    // Bank mux registers
    // ------------------------------------------------------------------------

    reg [LANES*24-1:0] twiddle_reg;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_mux
            wire [47:0] word = capture_all[lane_select2[l*3+1 +: 2]*48 +: 48];

            always @(posedge clk) begin
                if (read_stage2)
                    twiddle_reg[l*24 +: 24] <= lane_select2[l*3] ? word[47:24] : word[23:0];
            end
        end
    endgenerate

    assign twiddle = twiddle_reg;

    wire [47:0] ctrl_word_out = capture_all[ctrl_select2[2:1]*48 +: 48];

    always @(posedge clk) begin
        if (ctrl_read2)
            ctrl_rdata <= ctrl_select2[0] ? ctrl_word_out[47:24] : ctrl_word_out[23:0];
    end

endmodule
