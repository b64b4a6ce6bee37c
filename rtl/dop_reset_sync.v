// ----------------------------------------------------------------------------
// dop_reset_sync.v  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module dop_reset_sync (
    input  wire clk,
    input  wire rst_n_raw,
    input  wire scan_mode,
    output wire rst_n_sync
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_raw) begin
        if (!rst_n_raw) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan mode takes the raw reset so that the flops stay controllable
    assign rst_n_sync = scan_mode ? rst_n_raw : stage2;

endmodule
