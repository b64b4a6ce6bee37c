// ----------------------------------------------------------------------------
// dop_clean_datapath.v  CLEAN multiply, subtract and power pipeline
// ----------------------------------------------------------------------------

module dop_clean_datapath (
    input             clk,

    input      [47:0] amplitude,
    input      [15:0] psf_i,
    input      [16:0] psf_q,
    input      [47:0] spectrum,

    output     [47:0] residual,
    output     [47:0] residual_late,
    output     [47:0] power
);

    // ------------------------------------------------------------------------
    // Stage 3: partial products
    // ------------------------------------------------------------------------

    // Each 24x16 product is split at bit 8 of the PSF operand so that the
    // multiply closes in two cycles. The low byte is taken as unsigned.
    wire signed [23:0] amp_i       = amplitude[47:24];
    wire signed [23:0] amp_q       = amplitude[23:0];
    wire signed [8:0]  psf_i_high  = {psf_i[15], psf_i[15:8]};
    wire signed [8:0]  psf_i_low   = {1'b0, psf_i[7:0]};
    wire signed [8:0]  psf_q_high  = psf_q[16:8];
    wire signed [8:0]  psf_q_low   = {1'b0, psf_q[7:0]};

    reg  signed [32:0] ii_high;
    reg  signed [32:0] ii_low;
    reg  signed [32:0] qq_high;
    reg  signed [32:0] qq_low;
    reg  signed [32:0] iq_high;
    reg  signed [32:0] iq_low;
    reg  signed [32:0] qi_high;
    reg  signed [32:0] qi_low;
    reg         [47:0] spectrum_s4;

    always @(posedge clk) begin
        ii_high     <= amp_i * psf_i_high;
        ii_low      <= amp_i * psf_i_low;
        qq_high     <= amp_q * psf_q_high;
        qq_low      <= amp_q * psf_q_low;
        iq_high     <= amp_i * psf_q_high;
        iq_low      <= amp_i * psf_q_low;
        qi_high     <= amp_q * psf_i_high;
        qi_low      <= amp_q * psf_i_low;
        spectrum_s4 <= spectrum;
    end

    // ------------------------------------------------------------------------
    // Stage 4: product sums, negated with the rounding constant
    // ------------------------------------------------------------------------

    wire [41:0] ii_high_ext = {{9{ii_high[32]}}, ii_high};
    wire [41:0] ii_low_ext  = {{9{ii_low[32]}},  ii_low};
    wire [41:0] qq_high_ext = {{9{qq_high[32]}}, qq_high};
    wire [41:0] qq_low_ext  = {{9{qq_low[32]}},  qq_low};
    wire [41:0] iq_high_ext = {{9{iq_high[32]}}, iq_high};
    wire [41:0] iq_low_ext  = {{9{iq_low[32]}},  iq_low};
    wire [41:0] qi_high_ext = {{9{qi_high[32]}}, qi_high};
    wire [41:0] qi_low_ext  = {{9{qi_low[32]}},  qi_low};

    // 2^13 - Re(A*P) and 2^13 - Im(A*P), exact in 42 bits
    wire [41:0] offset_re = 42'd8192
                          - (ii_high_ext << 8) - ii_low_ext
                          + (qq_high_ext << 8) + qq_low_ext;
    wire [41:0] offset_im = 42'd8192
                          - (iq_high_ext << 8) - iq_low_ext
                          - (qi_high_ext << 8) - qi_low_ext;

    reg  [27:0] offset_re_s5;
    reg  [27:0] offset_im_s5;
    reg  [47:0] spectrum_s5;

    always @(posedge clk) begin
        offset_re_s5 <= offset_re[41:14];
        offset_im_s5 <= offset_im[41:14];
        spectrum_s5  <= spectrum_s4;
    end

    // ------------------------------------------------------------------------
    // Stage 5: subtract, round and saturate
    // ------------------------------------------------------------------------

    // X * 2^14 has no bits below 14, so no carry comes out of the low part
    // and only the upper 28 bits of the offset need adding.
    wire [27:0] sum_i = {{4{spectrum_s5[47]}}, spectrum_s5[47:24]} + offset_re_s5;
    wire [27:0] sum_q = {{4{spectrum_s5[23]}}, spectrum_s5[23:0]}  + offset_im_s5;

    wire        fits_i = (sum_i[27:23] == 5'b00000) | (sum_i[27:23] == 5'b11111);
    wire        fits_q = (sum_q[27:23] == 5'b00000) | (sum_q[27:23] == 5'b11111);

    wire [23:0] clip_i = sum_i[27] ? 24'h800000 : 24'h7FFFFF;
    wire [23:0] clip_q = sum_q[27] ? 24'h800000 : 24'h7FFFFF;

    reg  [47:0] residual_s6;

    always @(posedge clk) begin
        residual_s6[47:24] <= fits_i ? sum_i[23:0] : clip_i;
        residual_s6[23:0]  <= fits_q ? sum_q[23:0] : clip_q;
    end

    assign residual = residual_s6;

    // ------------------------------------------------------------------------
    // Stage 6: square partial products
    // ------------------------------------------------------------------------

    wire signed [23:0] res_i      = residual_s6[47:24];
    wire signed [23:0] res_q      = residual_s6[23:0];
    wire signed [11:0] res_i_high = residual_s6[47:36];
    wire signed [12:0] res_i_low  = {1'b0, residual_s6[35:24]};
    wire signed [11:0] res_q_high = residual_s6[23:12];
    wire signed [12:0] res_q_low  = {1'b0, residual_s6[11:0]};

    reg  signed [35:0] square_i_high;
    reg  signed [36:0] square_i_low;
    reg  signed [35:0] square_q_high;
    reg  signed [36:0] square_q_low;
    reg         [47:0] residual_s7;

    always @(posedge clk) begin
        square_i_high <= res_i * res_i_high;
        square_i_low  <= res_i * res_i_low;
        square_q_high <= res_q * res_q_high;
        square_q_low  <= res_q * res_q_low;
        residual_s7   <= residual_s6;
    end

    // ------------------------------------------------------------------------
    // Stage 7: power sum
    // ------------------------------------------------------------------------

    // The sum lies in 0 .. 2^47, so 48-bit modular arithmetic is exact.
    wire [47:0] square_i_high_ext = {{12{square_i_high[35]}}, square_i_high};
    wire [47:0] square_i_low_ext  = {{11{square_i_low[36]}},  square_i_low};
    wire [47:0] square_q_high_ext = {{12{square_q_high[35]}}, square_q_high};
    wire [47:0] square_q_low_ext  = {{11{square_q_low[36]}},  square_q_low};

    wire [47:0] power_sum = (square_i_high_ext << 12) + square_i_low_ext
                          + (square_q_high_ext << 12) + square_q_low_ext;

    reg  [47:0] power_s8;
    reg  [47:0] residual_s8;

    always @(posedge clk) begin
        power_s8    <= power_sum;
        residual_s8 <= residual_s7;
    end

    assign residual_late = residual_s8;
    assign power         = power_s8;

endmodule
