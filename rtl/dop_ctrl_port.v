// ----------------------------------------------------------------------------
// dop_ctrl_port.v  Control-clock side of the register handshake
// ----------------------------------------------------------------------------

module dop_ctrl_port (
    input  wire        c_clk,
    input  wire        c_rst_n,
    input  wire        main_active,

    input  wire        c_req,
    input  wire        c_we,
    input  wire [11:0] c_addr,
    input  wire [31:0] c_wdata,
    output reg         c_ack,
    output reg  [31:0] c_rdata,

    output reg         req_level,
    output reg         held_we,
    output reg  [11:0] held_addr,
    output reg  [31:0] held_wdata,
    input  wire        ack_level,
    input  wire [31:0] held_rdata
);

    localparam S_IDLE = 2'd0;
    localparam S_WAIT = 2'd1;
    localparam S_DONE = 2'd2;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg [1:0]  state;
    reg        req_in;
    reg        we_in;
    reg [11:0] addr_in;
    reg [31:0] wdata_in;

    always @(posedge c_clk or negedge c_rst_n) begin
        if (!c_rst_n)
            req_in <= 1'b0;
        else
            req_in <= c_req;
    end

    always @(posedge c_clk) begin
        we_in    <= c_we;
        addr_in  <= c_addr;
        wdata_in <= c_wdata;
    end

    // ------------------------------------------------------------------------
    // Acknowledge synchronizer
    // ------------------------------------------------------------------------

    wire ack_sync;

    dop_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (c_clk),
        .rst_n    (c_rst_n),
        .async_in (ack_level),
        .sync_out (ack_sync)
    );

    // ------------------------------------------------------------------------
    // Held request words
    // ------------------------------------------------------------------------

    // No reset here, so that a control reset never changes a word the main
    // domain may be sampling.
    wire capture = (state == S_IDLE) & req_in & ~ack_sync & main_active;

    always @(posedge c_clk) begin
        if (capture) begin
            held_we    <= we_in;
            held_addr  <= addr_in;
            held_wdata <= wdata_in;
        end
    end

    // ------------------------------------------------------------------------
    // Request state machine
    // ------------------------------------------------------------------------

    always @(posedge c_clk or negedge c_rst_n) begin
        if (!c_rst_n) begin
            state     <= S_IDLE;
            req_level <= 1'b0;
            c_ack     <= 1'b0;
            c_rdata   <= 32'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (capture) begin
                        req_level <= 1'b1;
                        state     <= S_WAIT;
                    end
                end

                S_WAIT: begin
                    if (!main_active) begin
                        req_level <= 1'b0;
                        state     <= S_IDLE;
                    end else if (ack_sync) begin
                        c_ack   <= 1'b1;
                        c_rdata <= held_we ? 32'd0 : held_rdata;
                        state   <= S_DONE;
                    end
                end

                // An acknowledged transfer completes normally through a main
                // reset, only the request to the main domain is dropped.
                default: begin
                    if (!main_active)
                        req_level <= 1'b0;
                    if (!req_in) begin
                        c_ack     <= 1'b0;
                        req_level <= 1'b0;
                        state     <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
