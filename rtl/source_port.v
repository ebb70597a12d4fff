// Source stream port with its ready, port register and beat count.
module source_port (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         src_valid,
    output reg          src_ready,
    input  wire         src_last,
    input  wire [159:0] src_data,

    input  wire         run_content,
    input  wire         pass_finish,
    input  wire         operands_ready,

    output wire         take,
    output wire         take_odd,
    output wire         take_last,
    output reg          beat_valid,
    output reg  [8:0]   beat_index,
    output reg  [159:0] beat_data,
    output wire         stream_error
);

    reg [9:0] count;

    assign take      = src_valid & src_ready;
    assign take_odd  = count[0];
    assign take_last = take & (count == 10'd511);

    assign stream_error = take & (src_last ^ (count == 10'd511));

    wire more_after = ~count[9] & ~take_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            src_ready  <= 1'b0;
            count      <= 10'd0;
            beat_valid <= 1'b0;
        end else begin
            src_ready  <= run_content & more_after & operands_ready;
            beat_valid <= take;
            if (pass_finish)
                count <= 10'd0;
            else
                count <= count + {9'd0, take};
        end
    end

    // PORT REGISTER
    always @(posedge clk) begin
        beat_index <= count[8:0];
        beat_data  <= src_data;
    end

endmodule
