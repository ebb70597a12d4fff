// Luminosity unit with four luminosity lanes, their transfer tables and the coverage writes of a MASK pass.
module luminosity_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        run_mask,
    input  wire        pass_mask_level,
    input  wire [31:0] pass_weights,
    input  wire        pass_finish,

    // READ_OUT WORDS OF THE FOUR PLANES
    input  wire        capture_valid,
    input  wire [31:0] cyan_word,
    input  wire [31:0] magenta_word,
    input  wire [31:0] yellow_word,
    input  wire [31:0] black_word,

    // TABLE_WRITE ENTRY
    input  wire        table_write,
    input  wire [16:0] table_entry,     // mask level, value, index

    // COVERAGE WORD TO THE MASK STORE
    output wire        write_valid,
    output wire [8:0]  write_row,
    output wire [63:0] write_data
);

    // LANE INPUTS
    // A READ_OUT word feeds the lanes for two clocks, its high half moved down in the second.
    reg second_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_half <= 1'b0;
        end else begin
            second_half <= capture_valid & run_mask;
        end
    end

    wire lane_valid = (capture_valid & run_mask) | second_half;

    // WEIGHT CHANGE CHECK
    // A pass copies its weights only when it starts, and every word in the lanes must use the weights of
    // its own pass. The copy below serves only this assertion, so synthesis removes it.
    reg [31:0] weights_before;

    always @(posedge clk) begin
        weights_before <= pass_weights;
    end

    always @(posedge clk) begin
        if (rst_n)
            assert (!(lane_valid && (pass_weights != weights_before)));
    end

    wire [31:0] luminosity;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            luminosity_lane u_lane (
                .clk        (clk),
                .cyan       (cyan_word[8*lane +: 8]),
                .magenta    (magenta_word[8*lane +: 8]),
                .yellow     (yellow_word[8*lane +: 8]),
                .black      (black_word[8*lane +: 8]),
                .weight_c   (pass_weights[7:0]),
                .weight_m   (pass_weights[15:8]),
                .weight_y   (pass_weights[23:16]),
                .weight_k   (pass_weights[31:24]),
                .luminosity (luminosity[8*lane +: 8])
            );
        end
    endgenerate

    // LOOKUP PIPELINE
    // A word reaches the tables three clocks after it enters the lanes.
    reg [2:0] lookup_valid;
    reg [2:0] lookup_half;
    reg       table_valid;
    reg       table_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 3'b000;
            lookup_half  <= 3'b000;
            table_valid  <= 1'b0;
            table_half   <= 1'b0;
        end else begin
            lookup_valid <= {lookup_valid[1:0], lane_valid};
            lookup_half  <= {lookup_half[1:0], second_half};
            table_valid  <= lookup_valid[2];
            table_half   <= lookup_half[2];
        end
    end

    // TABLE PORT REGISTERS
    // The registers that drive the tables' enables and address select take the core reset at a clock
    // edge, with a timed path, so that no table input changes between edges. A lookup or write already
    // registered when the core sees the reset is made at the next edge.
    reg         write_pending;
    reg         table_read;
    reg  [16:0] entry;
    wire        entry_clk;

    clock_gate u_entry_gate (.clk(clk), .enable(table_write), .scan_en(scan_en), .gated_clk(entry_clk));

    always @(posedge clk) begin
        write_pending <= table_write & rst_n;
        table_read    <= lookup_valid[1] & rst_n;
    end

    always @(posedge entry_clk) begin
        entry <= table_entry;
    end

    // TRANSFER TABLES
    wire [15:0] table_data [0:3];
    reg  [31:0] coverage_low;
    reg  [31:0] coverage_high;
    wire        low_clk;
    wire        high_clk;

    clock_gate u_low_gate  (.clk(clk), .enable(table_valid & ~table_half), .scan_en(scan_en), .gated_clk(low_clk));
    clock_gate u_high_gate (.clk(clk), .enable(table_valid & table_half),  .scan_en(scan_en), .gated_clk(high_clk));

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_table
            sram_256x16 u_table (
                .clk        (clk),
                .enable     (write_pending | table_read),
                .write      (write_pending),
                .address    (write_pending ? entry[7:0] : luminosity[8*lane +: 8]),
                .write_data ({entry[15:8], entry[15:8]}),
                .write_mask ({{8{entry[16]}}, {8{~entry[16]}}}),
                .read_data  (table_data[lane])
            );

            always @(posedge low_clk) begin
                coverage_low[8*lane +: 8] <= pass_mask_level ? table_data[lane][15:8] : table_data[lane][7:0];
            end

            always @(posedge high_clk) begin
                coverage_high[8*lane +: 8] <= pass_mask_level ? table_data[lane][15:8] : table_data[lane][7:0];
            end
        end
    endgenerate

    // MASK WRITE
    // The coverage registers drive the mask bank directly and hold through its write edge.
    reg [7:0] write_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 8'd0;
        end else if (pass_finish) begin
            write_count <= 8'd0;
        end else begin
            write_count <= write_count + {7'd0, write_valid};
        end
    end

    assign write_valid = table_valid & table_half;
    assign write_row   = {pass_mask_level, write_count};
    assign write_data  = {coverage_high, coverage_low};

endmodule
