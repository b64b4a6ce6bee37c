// ----------------------------------------------------------------------------
// ctrl_regs_flags_tb.sv  Sticky STATUS flags of dop_ctrl_regs
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module ctrl_regs_flags_tb;

    localparam realtime   CLK_PERIOD    = 7.5;
    localparam realtime   DRIVE_DELAY   = 1.0;
    localparam int        LATEST_PULSE  = 16;
    localparam bit [11:0] ADDR_PSF      = 12'h800;
    localparam bit [11:0] ADDR_STATUS   = 12'hC01;
    localparam bit [11:0] ADDR_MAX_ITER = 12'hC02;
    localparam bit [11:0] ADDR_UNMAPPED = 12'hC05;

    // Ports, connected by name, so that a level without a flag's input leaves
    // that signal unused
    logic         clk              = 1'b0;
    logic         rst_n            = 1'b0;
    logic         scan_en          = 1'b0;
    logic         ctrl_active      = 1'b0;
    logic         req_level        = 1'b0;
    logic         held_we          = 1'b0;
    logic [11:0]  held_addr        = '0;
    logic [31:0]  held_wdata       = '0;
    wire          ack_level;
    wire  [31:0]  held_rdata;
    logic         seg_mismatch_set = 1'b0;
    logic         duplicate_set    = 1'b0;
    logic         detect_wait      = 1'b0;
    logic         res_sat_set      = 1'b0;
    logic         front_busy       = 1'b0;
    logic         clean_busy       = 1'b0;
    wire          cfg_enable;
    wire  [4:0]   cfg_max_iter;
    wire  [255:0] cfg_threshold;
    wire          tw_req;
    wire          tw_we;
    wire  [10:0]  tw_addr;
    wire  [23:0]  tw_wdata;
    logic [23:0]  tw_rdata         = '0;
    wire          psf_req;
    wire          psf_we;
    wire  [5:0]   psf_addr;
    wire  [31:0]  psf_wdata;
    logic [31:0]  psf_rdata        = '0;

    dop_ctrl_regs dut (.*);

    always #(CLK_PERIOD / 2) clk = ~clk;

    int        flag_count;
    int        failures;
    int        decode_cycle;
    bit [7:1]  expected;

    function automatic void fail(input string message);
        failures++;
        if (failures <= 8)
            $display("ERROR: %s", message);
    endfunction

    // Flag inputs
    function automatic bit has_input(input int flag);
        return flag == 1 || flag == 2 || flag == 6 || flag == 7;
    endfunction

    task automatic drive_set(input int flag, input bit value);
        case (flag)
            1:       seg_mismatch_set = value;
            2:       duplicate_set    = value;
            6:       detect_wait      = value;
            default: res_sat_set      = value;
        endcase
    endtask

    // One access through the request level. With pulse_flag above 0, that
    // flag's input is high for the single clk cycle that starts at the edge
    // pulse_cycle edges after req_level rises.
    task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                          input int pulse_flag, input int pulse_cycle, output bit [31:0] rdata);
        int cycle;

        @(posedge clk);
        #(DRIVE_DELAY);
        held_we    = write;
        held_addr  = address;
        held_wdata = data;
        @(posedge clk);
        #(DRIVE_DELAY);
        req_level = 1'b1;
        if (pulse_flag > 0)
            drive_set(pulse_flag, pulse_cycle == 0);

        cycle = 0;
        while (ack_level !== 1'b1 || cycle <= pulse_cycle + 1) begin
            @(posedge clk);
            #(DRIVE_DELAY);
            cycle++;
            if (pulse_flag > 0)
                drive_set(pulse_flag, cycle == pulse_cycle);
            if (cycle > 100) begin
                fail($sformatf("no acknowledge for the access to %h", address));
                break;
            end
        end
        rdata     = held_rdata;
        req_level = 1'b0;
        while (ack_level !== 1'b0)
            @(posedge clk);
    endtask

    task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
        bit [31:0] unused;
        access(1'b1, address, data, 0, -2, unused);
    endtask

    task automatic read_status(output bit [31:0] data);
        access(1'b0, ADDR_STATUS, 32'h0, 0, -2, data);
    endtask

    task automatic check_status(input string when);
        bit [31:0] data;
        read_status(data);
        if (data !== {24'd0, expected, 1'b0})
            fail($sformatf("%s: STATUS %h, expected %h", when, data, {24'd0, expected, 1'b0}));
    endtask

    // A single-cycle set between accesses
    task automatic pulse(input int flag);
        @(posedge clk);
        #(DRIVE_DELAY);
        drive_set(flag, 1'b1);
        @(posedge clk);
        #(DRIVE_DELAY);
        drive_set(flag, 1'b0);
    endtask

    // Flags without an input are set by the access that they report
    task automatic set_flag(input int flag);
        bit [31:0] unused;
        case (flag)
            3: begin
                front_busy = 1'b1;
                repeat (3) @(posedge clk);
                access(1'b0, ADDR_PSF, 32'h0, 0, -2, unused);
                front_busy = 1'b0;
                repeat (3) @(posedge clk);
            end
            4:       access(1'b0, ADDR_UNMAPPED, 32'h0, 0, -2, unused);
            5:       write_reg(ADDR_MAX_ITER, 32'd0);
            default: pulse(flag);
        endcase
        if (flag <= flag_count)
            expected[flag] = 1'b1;
    endtask

    // A STATUS read returns a set made before its decode cycle and misses one
    // made in it or later, so the first pulse that it misses marks that cycle.
    task automatic find_decode_cycle();
        bit [31:0] data;
        bit        seen [LATEST_PULSE + 1];

        decode_cycle = -1;
        for (int cycle = 0; cycle <= LATEST_PULSE; cycle++) begin
            write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
            access(1'b0, ADDR_STATUS, 32'h0, 1, cycle, data);
            seen[cycle] = data[1];
            if (!seen[cycle] && decode_cycle < 0)
                decode_cycle = cycle;
        end
        write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
        if (decode_cycle < 1)
            fail("no decode cycle found for a STATUS read");
        for (int cycle = 0; cycle <= LATEST_PULSE; cycle++)
            if (decode_cycle > 0 && seen[cycle] != (cycle < decode_cycle))
                fail($sformatf("a set at cycle %0d read as %b with decode at cycle %0d",
                               cycle, seen[cycle], decode_cycle));
        $display("decode at cycle %0d after the request rises", decode_cycle);
    endtask

    // Test sequence
    initial begin
        bit [31:0] data;

        flag_count = 7;
        void'($value$plusargs("flags=%d", flag_count));
        failures = 0;
        expected = '0;

        #(3 * CLK_PERIOD + 1.3);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #(DRIVE_DELAY);
        ctrl_active = 1'b1;
        repeat (3) @(posedge clk);
        check_status("after reset");

        find_decode_cycle();

        for (int flag = 1; flag <= flag_count; flag++) begin
            bit [31:0] others;
            others = ~(32'h1 << flag);

            // Plain set, then hold through cycles and a write of the other bits
            set_flag(flag);
            check_status($sformatf("flag %0d set", flag));
            repeat (20) @(posedge clk);
            write_reg(ADDR_STATUS, others);
            check_status($sformatf("flag %0d after a write of the other bits", flag));

            // Plain clear
            write_reg(ADDR_STATUS, 32'h1 << flag);
            expected[flag] = 1'b0;
            check_status($sformatf("flag %0d cleared", flag));

            // Set in the cycle before the clear, in the same cycle and in the next
            if (has_input(flag)) begin
                for (int offset = -1; offset <= 1; offset++) begin
                    access(1'b1, ADDR_STATUS, 32'h1 << flag, flag, decode_cycle + offset, data);
                    expected[flag] = (offset >= 0);
                    check_status($sformatf("flag %0d set %0d cycles from the clear", flag, offset));
                    write_reg(ADDR_STATUS, 32'h1 << flag);
                    expected[flag] = 1'b0;
                end
            end
        end

        // Every set input high, with the bits above the level's flags read as 0
        for (int flag = 1; flag <= 7; flag++)
            set_flag(flag);
        check_status("every flag set");

        // Kept while the control domain is in reset
        #(DRIVE_DELAY);
        ctrl_active = 1'b0;
        repeat (10) @(posedge clk);
        #(DRIVE_DELAY);
        ctrl_active = 1'b1;
        check_status("after a control reset");

        // Cleared by the main reset
        #(DRIVE_DELAY);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n    = 1'b1;
        expected = '0;
        repeat (3) @(posedge clk);
        check_status("after a main reset");

        if (failures != 0) begin
            $display("CTRL REGS FLAGS FAIL: %0d checks failed with %0d flags", failures, flag_count);
            $fatal(1, "flag check failed");
        end
        $display("CTRL REGS FLAGS PASS: flags 1 to %0d set, held, cleared, set over clear in one cycle, decode at cycle %0d",
                 flag_count, decode_cycle);
        $finish;
    end

endmodule
