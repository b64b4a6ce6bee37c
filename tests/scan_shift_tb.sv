// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int      CHAINS   = 8;
    localparam int      COMPARED = 96;
    localparam realtime PERIOD   = 40.0;

    // Ports
    logic        clk       = 1'b0;
    logic        c_clk     = 1'b0;
    logic        rst_n     = 1'b1;
    logic        c_rst_n   = 1'b1;
    logic        scan_en   = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in   = 8'd0;
    wire  [7:0]  scan_out;
    wire         s_ready;
    wire         d_valid;
    wire  [63:0] d_data;
    wire         c_ack;
    wire  [31:0] c_rdata;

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
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Shift clocks, 25 MHz
    // c_clk runs a quarter period behind clk so that the two chains' edges never coincide.
    bit running = 1'b0;

    initial begin
        wait (running);
        forever begin
            #(PERIOD / 2) clk = ~clk;
        end
    end

    initial begin
        wait (running);
        #(PERIOD / 4);
        forever begin
            #(PERIOD / 2) c_clk = ~c_clk;
        end
    end

    // Chain lengths and patterns
    int length  [CHAINS];
    bit pattern [CHAINS][COMPARED];
    int errors  [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "no length given for scan chain %0d (+length%0d=N)", chain, chain);
            end
            for (int position = 0; position < COMPARED; position++) begin
                pattern[chain][position] = $urandom_range(1, 0);
            end
        end
    end

    // One chain group per clock
    // Edges are counted from the falling edge that drives bit 0, so bit b goes
    // in before rising edge b + 1 and must appear at scan_out after exactly
    // length rising edges. A chain one flop longer or shorter than its length
    // shows the pattern one place off.
    task automatic shift_chains(input int first, input int last, input bit on_control_clock);
        int longest = 0;
        for (int chain = first; chain <= last; chain++) begin
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        for (int edges = 0; edges <= longest + COMPARED; edges++) begin
            if (on_control_clock) begin
                @(negedge c_clk);
            end else begin
                @(negedge clk);
            end
            for (int chain = first; chain <= last; chain++) begin
                int sent = edges - length[chain];
                if (edges > 0 && sent >= 0 && sent < COMPARED && scan_out[chain] !== pattern[chain][sent]) begin
                    if (errors[chain] < 4) begin
                        $display("chain %0d: after %0d edges scan_out is %b, expected %b (bit %0d)",
                                 chain, edges, scan_out[chain], pattern[chain][sent], sent);
                    end
                    errors[chain]++;
                end
                scan_in[chain] = (edges < COMPARED) ? pattern[chain][edges] : 1'b0;
            end
        end
    endtask

    // Test sequence
    initial begin
        automatic int failed = 0;

        // Functional mode: scan_out held low
        #(PERIOD);
        if (scan_out !== 8'd0) begin
            $display("scan_out is %b while scan_mode is 0", scan_out);
            failed++;
        end

        // Shift mode
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        #(PERIOD);
        running = 1'b1;
        fork
            shift_chains(0, 6, 1'b0);
            shift_chains(7, 7, 1'b1);
        join

        // Results
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %5d flops, %0d bits compared, %0d wrong", chain, length[chain],
                     COMPARED, errors[chain]);
            failed += errors[chain];
        end
        if (failed) begin
            $error("SCAN SHIFT FAIL: %0d errors", failed);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN SHIFT PASS: 8 chains");
        $finish;
    end

endmodule
