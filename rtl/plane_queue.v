// Four-word operand queue whose head word is visible to the lanes.
module plane_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [63:0] push_data,
    input  wire        pop,
    output wire [63:0] head
);

    reg  [1:0]   write_pointer;
    wire [255:0] words;

    // WRITE POINTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_pointer <= 2'd0;
        else if (push)
            write_pointer <= write_pointer + 2'd1;
    end

    // ENTRIES
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire       entry_clk;
            reg [63:0] word;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (push && write_pointer == slot),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                word <= push_data;

            assign words[64*slot +: 64] = word;
        end
    endgenerate

    // HEAD
    // Each byte of the head has its own copy of the read pointer. One copy for all 64 bits fanned out
    // through a chain of repair buffers and was the plane's worst path at sign-off (run P6).
    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_head
            reg [1:0] read_pointer;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    read_pointer <= 2'd0;
                else if (pop)
                    read_pointer <= read_pointer + 2'd1;
            end

            assign head[8*byte_index +: 8] = words[64*read_pointer + 8*byte_index +: 8];
        end
    endgenerate

endmodule
