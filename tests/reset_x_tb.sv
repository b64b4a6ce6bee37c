// ----------------------------------------------------------------------------
// reset_x_tb.sv  Control outputs known after the minimum reset
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module reset_x_tb;

    localparam realtime CLK_PERIOD   = 7.8;
    localparam realtime C_CLK_PERIOD = 20.0;
    localparam realtime RESET_LENGTH = 80.0;
    localparam int      CHECKED      = 64;

    // Ports
    logic        clk       = 1'b0;
    logic        c_clk     = 1'b0;
    logic        rst_n     = 1'b1;
    logic        c_rst_n   = 1'b1;
    wire         s_ready;
    wire         d_valid;
    wire  [63:0] d_data;
    wire         c_ack;
    wire  [31:0] c_rdata;
    wire  [7:0]  scan_out;

    digenite_dop dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .s_valid   (1'b0),
        .s_ready   (s_ready),
        .s_data    (32'd0),
        .s_bin     (12'd0),
        .s_chirp   (6'd0),
        .d_valid   (d_valid),
        .d_ready   (1'b0),
        .d_data    (d_data),
        .c_clk     (c_clk),
        .c_rst_n   (c_rst_n),
        .c_req     (1'b0),
        .c_we      (1'b0),
        .c_addr    (12'd0),
        .c_wdata   (32'd0),
        .c_ack     (c_ack),
        .c_rdata   (c_rdata),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // Clocks, asynchronous to each other
    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #3.1;
        forever begin
            #(C_CLK_PERIOD / 2) c_clk = ~c_clk;
        end
    end

    // Control outputs
    function automatic bit unknown();
        return $isunknown({s_ready, d_valid, c_ack, scan_out});
    endfunction

    task automatic show(input string when);
        $display("%s: s_ready %b  d_valid %b  c_ack %b  scan_out %b  (d_data %0d and c_rdata %0d bits unknown)",
                 when, s_ready, d_valid, c_ack, scan_out, count_unknown(d_data), count_unknown(c_rdata));
    endtask

    function automatic int count_unknown(input logic [63:0] value);
        int count = 0;
        for (int position = 0; position < 64; position++) begin
            count += $isunknown(value[position]);
        end
        return count;
    endfunction

    // Test sequence
    // Both resets are asserted between clock edges, after a few cycles from the
    // unknown start state, and held for exactly the specified minimum of 80 ns.
    initial begin
        automatic int failed = 0;

        repeat (3) @(posedge c_clk);
        #1.7;
        show("before reset");
        rst_n   = 1'b0;
        c_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n   = 1'b1;
        c_rst_n = 1'b1;
        show("at reset release");
        failed += unknown();

        for (int cycle = 1; cycle <= CHECKED; cycle++) begin
            @(negedge clk);
            if (unknown()) begin
                if (failed < 4) begin
                    show($sformatf("clk cycle %0d", cycle));
                end
                failed++;
            end
        end
        show($sformatf("after %0d clk cycles", CHECKED));

        if (failed) begin
            $error("RESET X FAIL: a control output is unknown at %0d of %0d checks after reset", failed, CHECKED + 1);
            $fatal(1, "reset check failed");
        end
        $display("RESET X PASS: s_ready, d_valid, c_ack and scan_out known for %0d clk cycles after an 80 ns reset",
                 CHECKED);
        $finish;
    end

endmodule
