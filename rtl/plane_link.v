// Link registers that drive every input of one plane and capture its read data.
module plane_link (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // COMMAND AND BEAT
    input  wire        link_cmd_valid,
    input  wire [1:0]  link_cmd_op,
    input  wire [1:0]  link_cmd_level,
    input  wire [7:0]  link_cmd_group,
    input  wire [3:0]  link_cmd_mode,
    input  wire [7:0]  link_cmd_fill,
    input  wire        link_cmd_whole,
    input  wire        link_bt_valid,
    input  wire [1:0]  link_bt_src,
    input  wire        link_bt_use_b,
    input  wire        link_bt_half,
    input  wire [1:0]  link_bt_level,
    input  wire [7:0]  link_bt_group,
    input  wire        load_select,
    input  wire [63:0] load_word,
    input  wire [31:0] source_word,
    input  wire        link_alpha_b_valid,
    input  wire [31:0] link_alpha_b,
    input  wire        link_mix_valid,
    input  wire [31:0] link_mix,

    // PLANE INPUTS
    output reg         cmd_valid,
    output reg  [1:0]  cmd_op,
    output reg  [1:0]  cmd_level,
    output reg  [7:0]  cmd_group,
    output reg  [3:0]  cmd_mode,
    output reg  [7:0]  cmd_fill,
    output reg         cmd_whole,
    output reg         bt_valid,
    output reg  [1:0]  bt_src,
    output reg         bt_use_b,
    output reg         bt_half,
    output reg  [1:0]  bt_level,
    output reg  [7:0]  bt_group,
    output reg  [63:0] sd_data,
    output reg         wt_alpha_b_valid,
    output reg  [31:0] wt_alpha_b,
    output reg         wt_mix_valid,
    output reg  [31:0] wt_mix,

    // READ_OUT CAPTURE
    input  wire        rd_valid,
    input  wire [63:0] rd_data,
    output reg         capture_valid,
    output wire [63:0] capture
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid        <= 1'b0;
            bt_valid         <= 1'b0;
            wt_alpha_b_valid <= 1'b0;
            wt_mix_valid     <= 1'b0;
            capture_valid    <= 1'b0;
        end else begin
            cmd_valid        <= link_cmd_valid;
            bt_valid         <= link_bt_valid;
            wt_alpha_b_valid <= link_alpha_b_valid;
            wt_mix_valid     <= link_mix_valid;
            capture_valid    <= rd_valid;
        end
    end

    always @(posedge clk) begin
        cmd_op        <= link_cmd_op;
        cmd_level     <= link_cmd_level;
        cmd_group     <= link_cmd_group;
        cmd_mode      <= link_cmd_mode;
        cmd_fill      <= link_cmd_fill;
        cmd_whole     <= link_cmd_whole;
        bt_src        <= link_bt_src;
        bt_use_b      <= link_bt_use_b;
        bt_half       <= link_bt_half;
        bt_level      <= link_bt_level;
        bt_group      <= link_bt_group;
        sd_data       <= {load_word[63:32], load_select ? load_word[31:0] : source_word};
    end

    // WEIGHT LAUNCH
    // The weight registers load only with their strobes. Ungated, synthesis merged the four links'
    // copies with each other and with the alpha lanes' backdrop register, so that one flop drove the
    // alpha arithmetic and the pins of all four planes.
    wire alpha_b_clk;
    wire mix_clk;

    clock_gate u_alpha_b_gate (.clk(clk), .enable(link_alpha_b_valid), .scan_en(scan_en), .gated_clk(alpha_b_clk));
    clock_gate u_mix_gate     (.clk(clk), .enable(link_mix_valid),     .scan_en(scan_en), .gated_clk(mix_clk));

    always @(posedge alpha_b_clk) begin
        wt_alpha_b <= link_alpha_b;
    end

    always @(posedge mix_clk) begin
        wt_mix <= link_mix;
    end

    // READ_OUT CAPTURE
    // One clock after a capture the high half moves down, so the luminosity lanes take both
    // halves of a word from the low half without a select in front of them.
    reg  [31:0] capture_low;
    reg  [31:0] capture_high;
    wire        low_clk;
    wire        high_clk;

    clock_gate u_low_gate  (.clk(clk), .enable(rd_valid | capture_valid), .scan_en(scan_en), .gated_clk(low_clk));
    clock_gate u_high_gate (.clk(clk), .enable(rd_valid),                 .scan_en(scan_en), .gated_clk(high_clk));

    always @(posedge low_clk) begin
        capture_low <= rd_valid ? rd_data[31:0] : capture_high;
    end

    always @(posedge high_clk) begin
        capture_high <= rd_data[63:32];
    end

    assign capture = {capture_high, capture_low};

endmodule
