// ----------------------------------------------------------------------------
// dop_detect_out.v  Detection FIFO and output register
// ----------------------------------------------------------------------------

module dop_detect_out (
    input         clk,
    input         rst_n,

    input         detect_push,
    input  [63:0] detect_word,
    output        detect_room,
    output        detect_holding,

    output        d_valid,
    output [63:0] d_data,
    input         d_ready
);

    // ------------------------------------------------------------------------
    // FIFO state
    // ------------------------------------------------------------------------

    reg  [63:0] entry0;
    reg  [63:0] entry1;
    reg  [63:0] entry2;
    reg  [63:0] entry3;
    reg  [1:0]  write_ptr;
    reg  [1:0]  read_ptr;
    reg  [2:0]  count;
    reg         out_valid;
    reg  [63:0] out_data;

    wire        fifo_empty = (count == 3'd0);

    // d_ready is not registered: it opens the output register and pops the
    // head in the same cycle, so a word is never presented twice.
    wire        load   = ~out_valid | d_ready;
    wire        pop    = load & ~fifo_empty;
    wire        bypass = load & fifo_empty & detect_push;
    wire        store  = detect_push & ~bypass;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // A word is written at the write pointer even when it bypasses the FIFO,
    // which keeps d_ready off the entry enables; the pointer does not move.
    always @(posedge clk) begin
        if (detect_push && write_ptr == 2'd0)
            entry0 <= detect_word;
        if (detect_push && write_ptr == 2'd1)
            entry1 <= detect_word;
        if (detect_push && write_ptr == 2'd2)
            entry2 <= detect_word;
        if (detect_push && write_ptr == 2'd3)
            entry3 <= detect_word;
    end

    // ------------------------------------------------------------------------
    // Pointers and count
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
        end else begin
            if (store)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
        end
    end

    // The count gives CLEAN's room for a detection, which decides the PSF
    // macro's enable, so the main reset clears it at a clk edge and never
    // inside the macro's setup window.
    always @(posedge clk) begin
        if (!rst_n)
            count <= 3'd0;
        else if (store && !pop)
            count <= count + 3'd1;
        else if (pop && !store)
            count <= count - 3'd1;
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg  [63:0] head;

    always @(*) begin
        case (read_ptr)
            2'd0:    head = entry0;
            2'd1:    head = entry1;
            2'd2:    head = entry2;
            default: head = entry3;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= 64'd0;
        end else if (load) begin
            out_valid <= ~fifo_empty | detect_push;
            if (!fifo_empty || detect_push)
                out_data <= fifo_empty ? detect_word : head;
        end
    end

    assign d_valid        = out_valid;
    assign d_data         = out_data;
    assign detect_room    = (count != 3'd4);
    assign detect_holding = out_valid | ~fifo_empty;

endmodule
