// Hardened partition holding the color level store and pixel lanes of one colorant.
module plane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire        cmd_valid,
    input  wire [1:0]  cmd_op,
    input  wire [1:0]  cmd_level,
    input  wire [7:0]  cmd_group,
    input  wire [3:0]  cmd_mode,
    input  wire [7:0]  cmd_fill,
    input  wire        cmd_whole,
    input  wire        bt_valid,
    input  wire [1:0]  bt_src,
    input  wire        bt_use_b,
    input  wire        bt_half,
    input  wire [1:0]  bt_level,
    input  wire [7:0]  bt_group,
    input  wire [63:0] sd_data,
    input  wire        wt_alpha_b_valid,
    input  wire [31:0] wt_alpha_b,
    input  wire        wt_mix_valid,
    input  wire [31:0] wt_mix,
    output wire        rd_valid,
    output wire [63:0] rd_data
);

    localparam SOURCE_OPERAND_A = 2'd1;

    // Chains are stitched by the flow
    assign scan_out = 2'b00;

    // INPUT REGISTERS
    reg        command_valid;
    reg [1:0]  command_op;
    reg [1:0]  command_level;
    reg [7:0]  command_group;
    reg [3:0]  pass_mode;
    reg [7:0]  pass_fill;
    reg        pass_whole;
    reg        beat_valid;
    reg [1:0]  beat_source;
    reg        beat_use_b;
    reg        beat_half;
    reg [1:0]  beat_level;
    reg [7:0]  beat_group;
    reg [63:0] stream_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            command_valid <= cmd_valid;
            beat_valid <= bt_valid;
        end
    end

    always @(posedge clk) begin
        command_op <= cmd_op;
        command_level <= cmd_level;
        command_group <= cmd_group;
        pass_mode <= cmd_mode;
        pass_fill <= cmd_fill;
        pass_whole <= cmd_whole;
        beat_source <= bt_src;
        beat_use_b <= bt_use_b;
        beat_half <= bt_half;
        beat_level <= bt_level;
        beat_group <= bt_group;
        stream_data <= sd_data;
    end

    // WEIGHT REGISTERS
    wire        alpha_clk;
    wire        weight_clk;
    reg  [31:0] alpha_b;
    reg  [31:0] mix_weight;

    clock_gate u_alpha_gate (
        .clk       (clk),
        .enable    (wt_alpha_b_valid),
        .scan_en   (scan_en),
        .gated_clk (alpha_clk)
    );

    clock_gate u_weight_gate (
        .clk       (clk),
        .enable    (wt_mix_valid),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
    );

    always @(posedge alpha_clk)
        alpha_b <= wt_alpha_b;

    always @(posedge weight_clk)
        mix_weight <= wt_mix;

    // STORE
    wire [63:0] head_a;
    wire [63:0] head_b;
    reg  [1:0]  write_bank;
    wire [1:0]  write_level;
    wire [7:0]  write_group;
    wire [63:0] write_data;
    wire        write_mask_low;
    wire        write_mask_high;

    // A half-1 beat pops its operands in the same edge that the lane
    // registers take them from the queue heads.
    wire pop_a = beat_valid && beat_half && beat_source == SOURCE_OPERAND_A;
    wire pop_b = beat_valid && beat_half && beat_use_b;

    plane_store u_store (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .command_valid  (command_valid),
        .command_op     (command_op),
        .command_level  (command_level),
        .command_group  (command_group),
        .command_data   (stream_data),
        .beat_write     (write_bank),
        .beat_level     (write_level),
        .beat_group     (write_group),
        .beat_data      (write_data),
        .beat_mask_low  (write_mask_low),
        .beat_mask_high (write_mask_high),
        .pop_a          (pop_a),
        .pop_b          (pop_b),
        .head_a         (head_a),
        .head_b         (head_b),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data)
    );

    // LANES
    wire        lane_clk;
    reg  [3:0]  lane_mode;
    wire [31:0] lane_results;

    clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (beat_valid),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    always @(posedge lane_clk)
        lane_mode <= pass_mode;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            plane_lane u_lane (
                .clk             (clk),
                .operand_clk     (lane_clk),
                .mode            (lane_mode),
                .source_select   (beat_source),
                .backdrop_enable (beat_use_b),
                .half            (beat_half),
                .stream_color    (stream_data[8*lane +: 8]),
                .fill_color      (pass_fill),
                .operand_a_low   (head_a[8*lane +: 8]),
                .operand_a_high  (head_a[8*lane+32 +: 8]),
                .operand_b_low   (head_b[8*lane +: 8]),
                .operand_b_high  (head_b[8*lane+32 +: 8]),
                .alpha_b         (alpha_b[8*lane +: 8]),
                .weight          (mix_weight[8*lane +: 8]),
                .result          (lane_results[8*lane +: 8])
            );
        end
    endgenerate

    // BEAT PIPELINE
    // Stage 9 holds the beat whose lane results are on lane_results.
    reg [9:1]  beat_valid_line;
    reg [11:0] beat_tag_line [1:9];
    integer    stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid_line <= 9'd0;
        else
            beat_valid_line <= {beat_valid_line[8:1], beat_valid};
    end

    always @(posedge clk) begin
        beat_tag_line[1] <= {pass_whole, beat_half, beat_level, beat_group};
        for (stage = 2; stage <= 9; stage = stage + 1)
            beat_tag_line[stage] <= beat_tag_line[stage - 1];
    end

    wire       result_valid = beat_valid_line[9];
    wire       result_whole = beat_tag_line[9][11];
    wire       result_half = beat_tag_line[9][10];
    wire       hold_half = result_valid && result_whole && !result_half;

    // WRITE STROBES
    // The bank of a write is decided one stage early, because its strobe selects 64 data bits
    // and a clock gate in the bank channel and must come straight from a register.
    wire next_write = beat_valid_line[8] && (!beat_tag_line[8][11] || beat_tag_line[8][10]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_bank <= 2'b00;
        else
            write_bank <= {next_write && beat_tag_line[8][0], next_write && !beat_tag_line[8][0]};
    end

    assign write_level = beat_tag_line[9][9:8];
    assign write_group = beat_tag_line[9][7:0];

    // HALF-WORD HOLD
    // A whole-word pass keeps the half-0 result here and writes it with
    // the half-1 result, so half 0 takes no slot on the bank.
    wire        hold_clk;
    reg  [31:0] held_half;

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_half),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk)
        held_half <= lane_results;

    // WRITE DATA
    assign write_data = {lane_results, result_whole ? held_half : lane_results};
    assign write_mask_low = result_whole || !result_half;
    assign write_mask_high = result_half;

endmodule
