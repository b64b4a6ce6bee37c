// ----------------------------------------------------------------------------
// dop_lane.v  Mirrored-pair multiply-accumulate lane
// ----------------------------------------------------------------------------

module dop_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        product_enable,
    input  wire        term_enable,
    input  wire        accumulate_enable,
    input  wire        accumulate_first,
    input  wire        hold_enable,
    input  wire [31:0] sample,
    input  wire [23:0] twiddle,
    output wire [26:0] plus_re,
    output wire [26:0] plus_im,
    output wire [26:0] minus_re,
    output wire [26:0] minus_im
);

    // ------------------------------------------------------------------------
    // Lane clock gate
    // ------------------------------------------------------------------------

    wire lane_clk;

    dop_clock_gate u_gate (
        .clk       (clk),
        .enable    (product_enable | term_enable | accumulate_enable | hold_enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Real products
    // ------------------------------------------------------------------------

    wire signed [15:0] x_i = sample[31:16];
    wire signed [15:0] x_q = sample[15:0];
    wire signed [11:0] w_i = twiddle[23:12];
    wire signed [11:0] w_q = twiddle[11:0];

    reg signed [27:0] prod_ii;
    reg signed [27:0] prod_qq;
    reg signed [27:0] prod_iq;
    reg signed [27:0] prod_qi;

    always @(posedge lane_clk) begin
        if (product_enable) begin
            prod_ii <= x_i * w_i;
            prod_qq <= x_q * w_q;
            prod_iq <= x_i * w_q;
            prod_qi <= x_q * w_i;
        end
    end

    // ------------------------------------------------------------------------
    // Mirrored terms
    // ------------------------------------------------------------------------

    wire signed [28:0] wide_ii = {prod_ii[27], prod_ii};
    wire signed [28:0] wide_qq = {prod_qq[27], prod_qq};
    wire signed [28:0] wide_iq = {prod_iq[27], prod_iq};
    wire signed [28:0] wide_qi = {prod_qi[27], prod_qi};

    reg signed [28:0] term_plus_re;
    reg signed [28:0] term_plus_im;
    reg signed [28:0] term_minus_re;
    reg signed [28:0] term_minus_im;

    always @(posedge lane_clk) begin
        if (term_enable) begin
            term_plus_re  <= wide_ii - wide_qq;
            term_plus_im  <= wide_iq + wide_qi;
            term_minus_re <= wide_ii + wide_qq;
            term_minus_im <= wide_qi - wide_iq;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    wire signed [35:0] add_plus_re  = {{7{term_plus_re[28]}}, term_plus_re};
    wire signed [35:0] add_plus_im  = {{7{term_plus_im[28]}}, term_plus_im};
    wire signed [35:0] add_minus_re = {{7{term_minus_re[28]}}, term_minus_re};
    wire signed [35:0] add_minus_im = {{7{term_minus_im[28]}}, term_minus_im};

    reg signed [35:0] acc_plus_re;
    reg signed [35:0] acc_plus_im;
    reg signed [35:0] acc_minus_re;
    reg signed [35:0] acc_minus_im;

    always @(posedge lane_clk) begin
        if (accumulate_enable) begin
            if (accumulate_first) begin
                acc_plus_re  <= add_plus_re;
                acc_plus_im  <= add_plus_im;
                acc_minus_re <= add_minus_re;
                acc_minus_im <= add_minus_im;
            end else begin
                acc_plus_re  <= acc_plus_re + add_plus_re;
                acc_plus_im  <= acc_plus_im + add_plus_im;
                acc_minus_re <= acc_minus_re + add_minus_re;
                acc_minus_im <= acc_minus_im + add_minus_im;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Hold registers
    // ------------------------------------------------------------------------

    // Rounding to the spectrum needs accumulator bits 35:9 only
    reg [26:0] hold_plus_re;
    reg [26:0] hold_plus_im;
    reg [26:0] hold_minus_re;
    reg [26:0] hold_minus_im;

    always @(posedge lane_clk) begin
        if (hold_enable) begin
            hold_plus_re  <= acc_plus_re[35:9];
            hold_plus_im  <= acc_plus_im[35:9];
            hold_minus_re <= acc_minus_re[35:9];
            hold_minus_im <= acc_minus_im[35:9];
        end
    end

    assign plus_re  = hold_plus_re;
    assign plus_im  = hold_plus_im;
    assign minus_re = hold_minus_re;
    assign minus_im = hold_minus_im;

endmodule
