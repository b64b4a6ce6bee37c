// ----------------------------------------------------------------------------
// dop_ctrl_regs.v  Register file and coefficient access
// ----------------------------------------------------------------------------

module dop_ctrl_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ctrl_active,

    input  wire         req_level,
    input  wire         held_we,
    input  wire [11:0]  held_addr,
    input  wire [31:0]  held_wdata,
    output reg          ack_level,
    output reg  [31:0]  held_rdata,

    input  wire         seg_mismatch_set,
    input  wire         duplicate_set,
    input  wire         front_busy,
    input  wire         clean_busy,

    output wire         cfg_enable,
    output wire [4:0]   cfg_max_iter,
    output wire [255:0] cfg_threshold,

    output reg          tw_req,
    output wire         tw_we,
    output wire [10:0]  tw_addr,
    output wire [23:0]  tw_wdata,
    input  wire [23:0]  tw_rdata,

    output reg          psf_req,
    output wire         psf_we,
    output wire [5:0]   psf_addr,
    output wire [31:0]  psf_wdata,
    input  wire [31:0]  psf_rdata
);

    localparam SOURCE_REG     = 2'd0;
    localparam SOURCE_TWIDDLE = 2'd1;
    localparam SOURCE_PSF     = 2'd2;

    localparam LAST_STEP = 3'd5;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------

    wire req_sync;

    dop_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (req_level),
        .sync_out (req_sync)
    );

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    reg       running;
    reg [2:0] step;

    wire start  = req_sync & ~ack_level & ~running & ctrl_active;
    wire decode = running & (step == 3'd0);
    wire finish = running & (step == LAST_STEP);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            step      <= 3'd0;
            ack_level <= 1'b0;
        end else begin
            if (start) begin
                running <= 1'b1;
                step    <= 3'd0;
            end else if (finish) begin
                running <= 1'b0;
            end else if (running) begin
                step <= step + 3'd1;
            end

            if (!ctrl_active)
                ack_level <= 1'b0;
            else if (finish)
                ack_level <= req_sync;
            else if (!req_sync)
                ack_level <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Control register clock gate
    // ------------------------------------------------------------------------

    // Both gates stay open through the reset and one cycle after it, so that a
    // simulator that starts with the reset already low still clears the gated
    // flops. The hold comes from a flop rather than the reset net, so
    // that the gate enable is an ordinary timed path from a clk register.
    reg reset_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_hold <= 1'b1;
        else
            reset_hold <= 1'b0;
    end

    wire ctrl_clk;

    dop_clock_gate u_ctrl_gate (
        .clk       (clk),
        .enable    (start | running | reset_hold),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
    );

    // ------------------------------------------------------------------------
    // Access registers
    // ------------------------------------------------------------------------

    // The held words are stable from before the request edge until the
    // acknowledge, so they are sampled here only on start.
    reg        access_we;
    reg [11:0] access_addr;
    reg [31:0] access_wdata;

    always @(posedge ctrl_clk) begin
        if (start) begin
            access_we    <= held_we;
            access_addr  <= held_addr;
            access_wdata <= held_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire hit_twiddle   = ~access_addr[11];
    wire hit_psf       = (access_addr[11:6] == 6'b100000);
    wire hit_control   = (access_addr == 12'hC00);
    wire hit_status    = (access_addr == 12'hC01);
    wire hit_max_iter  = (access_addr == 12'hC02);
    wire hit_threshold = (access_addr[11:3] == 9'b1100_0000_1);
    wire hit_coef      = hit_twiddle | hit_psf;
    wire hit_register  = hit_control | hit_status | hit_max_iter | hit_threshold;

    reg  busy;
    reg  enable;
    reg  [4:0] max_iter;

    wire coef_ok       = ~enable & ~busy;
    wire max_iter_ok   = (access_wdata != 32'd0) & (access_wdata <= 32'd16);

    wire write_control   = decode & access_we & hit_control;
    wire write_status    = decode & access_we & hit_status;
    wire write_max_iter  = decode & access_we & hit_max_iter & max_iter_ok;
    wire write_threshold = decode & access_we & hit_threshold;

    // ------------------------------------------------------------------------
    // Status flags
    // ------------------------------------------------------------------------

    reg [5:1] flags;

    wire [5:1] flag_set = {
        decode & access_we & hit_max_iter & ~max_iter_ok,
        decode & ~hit_coef & ~hit_register,
        decode & hit_coef & ~coef_ok,
        duplicate_set,
        seg_mismatch_set
    };

    wire [5:1] flag_clear = write_status ? access_wdata[5:1] : 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            flags <= 5'd0;
        end else begin
            busy  <= front_busy | clean_busy;
            flags <= (flags & ~flag_clear) | flag_set;
        end
    end

    // ------------------------------------------------------------------------
    // Control and MAX_ITER
    // ------------------------------------------------------------------------

    always @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable   <= 1'b0;
            max_iter <= 5'd16;
        end else begin
            if (write_control)
                enable <= access_wdata[0];
            if (write_max_iter)
                max_iter <= access_wdata[4:0];
        end
    end

    assign cfg_enable   = enable;
    assign cfg_max_iter = max_iter;

    // ------------------------------------------------------------------------
    // Threshold table
    // ------------------------------------------------------------------------

    wire threshold_clk;

    dop_clock_gate u_threshold_gate (
        .clk       (clk),
        .enable    (write_threshold | reset_hold),
        .scan_en   (scan_en),
        .gated_clk (threshold_clk)
    );

    // One register per zone with a decoded write, because a part-select
    // written at a variable offset was simulated wrongly once converted to
    // plain Verilog.
    wire [255:0] threshold;

    genvar zone;
    generate
        for (zone = 0; zone < 8; zone = zone + 1) begin : g_zone
            reg [31:0] value;

            always @(posedge threshold_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 32'hFFFF_FFFF;
                else if (write_threshold && access_addr[2:0] == zone)
                    value <= access_wdata;
            end

            assign threshold[zone*32 +: 32] = value;
        end
    endgenerate

    assign cfg_threshold = threshold;

    // ------------------------------------------------------------------------
    // Coefficient requests
    // ------------------------------------------------------------------------

    // The requests clear at a clk edge, never inside a coefficient macro's
    // setup window, since the macros keep their words through the reset.
    always @(posedge clk) begin
        if (!rst_n)
            {tw_req, psf_req} <= 2'b00;
        else
            {tw_req, psf_req} <= {decode & hit_twiddle & coef_ok,
                                  decode & hit_psf & coef_ok};
    end

    assign tw_we     = access_we;
    assign tw_addr   = access_addr[10:0];
    assign tw_wdata  = access_wdata[23:0];
    assign psf_we    = access_we;
    assign psf_addr  = access_addr[5:0];
    assign psf_wdata = access_wdata;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [1:0]  read_source;
    reg [31:0] read_value;

    always @(posedge ctrl_clk) begin
        if (decode) begin
            read_source <= SOURCE_REG;
            read_value  <= 32'd0;
            if (!access_we) begin
                if (hit_twiddle & coef_ok)
                    read_source <= SOURCE_TWIDDLE;
                if (hit_psf & coef_ok)
                    read_source <= SOURCE_PSF;
                if (hit_control)
                    read_value <= {31'd0, enable};
                if (hit_status)
                    read_value <= {26'd0, flags, busy};
                if (hit_max_iter)
                    read_value <= {27'd0, max_iter};
                if (hit_threshold)
                    read_value <= threshold[access_addr[2:0]*32 +: 32];
            end
        end
    end

    always @(posedge ctrl_clk) begin
        if (finish) begin
            case (read_source)
                SOURCE_TWIDDLE: held_rdata <= {8'd0, tw_rdata};
                SOURCE_PSF:     held_rdata <= psf_rdata;
                default:        held_rdata <= read_value;
            endcase
        end
    end

endmodule
