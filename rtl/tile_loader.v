// Tile load port that turns color beats into plane writes and alpha beats into alpha bank writes.
module tile_loader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         ld_valid,
    output reg          ld_ready,
    input  wire         ld_last,
    input  wire [255:0] ld_data,

    input  wire         run_load,
    input  wire         pass_finish,

    // COLOR BEAT AT THE PORT REGISTER
    output reg          color_valid,
    output wire [7:0]   color_group,
    output reg  [255:0] beat_data,

    // ALPHA WRITE, BOTH BANKS ON ONE ROW
    output wire         alpha_valid,
    output wire [8:0]   alpha_row,
    output wire [63:0]  alpha_data_0,
    output wire [63:0]  alpha_data_1,

    output wire         take_last,
    output wire         stream_error
);

    reg [6:0] run;                  // 64 runs of five beats
    reg [2:0] beat;

    wire take       = ld_valid & ld_ready;
    wire final_beat = (run == 7'd63) & (beat == 3'd4);

    assign take_last = take & final_beat;

    assign stream_error = take & (ld_last ^ final_beat);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ld_ready <= 1'b0;
            run      <= 7'd0;
            beat     <= 3'd0;
        end else begin
            ld_ready <= run_load & ~run[6] & ~take_last;
            if (pass_finish) begin
                run  <= 7'd0;
                beat <= 3'd0;
            end else if (take) begin
                if (beat == 3'd4) begin
                    run  <= run + 7'd1;
                    beat <= 3'd0;
                end else begin
                    beat <= beat + 3'd1;
                end
            end
        end
    end

    // PORT REGISTER
    reg       alpha_beat_valid;
    reg [5:0] port_run;
    reg [1:0] port_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            color_valid      <= 1'b0;
            alpha_beat_valid <= 1'b0;
        end else begin
            color_valid      <= take & ~beat[2];
            alpha_beat_valid <= take & beat[2];
        end
    end

    always @(posedge clk) begin
        beat_data <= ld_data;
        port_run  <= run[5:0];
        port_beat <= beat[1:0];
    end

    assign color_group = {port_run, port_beat};

    // ALPHA HOLD
    // Words 0 and 1 go to banks 0 and 1 straight from the port register, and words 2 and 3
    // one clock later from this hold register, because the next beat may follow at once.
    reg         hold_valid;
    reg [5:0]   hold_run;
    reg [127:0] hold_data;
    wire        hold_clk;

    clock_gate u_hold_gate (.clk(clk), .enable(alpha_beat_valid), .scan_en(scan_en), .gated_clk(hold_clk));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= alpha_beat_valid;
        end
    end

    always @(posedge hold_clk) begin
        hold_run  <= port_run;
        hold_data <= beat_data[255:128];
    end

    assign alpha_valid  = alpha_beat_valid | hold_valid;
    assign alpha_row    = hold_valid ? {2'b00, hold_run, 1'b1} : {2'b00, port_run, 1'b0};
    assign alpha_data_0 = hold_valid ? hold_data[63:0] : beat_data[63:0];
    assign alpha_data_1 = hold_valid ? hold_data[127:64] : beat_data[127:64];

endmodule
