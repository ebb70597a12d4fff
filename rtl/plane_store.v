// Color level store of one colorant with its read capture and operand queues.
module plane_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        command_valid,
    input  wire [1:0]  command_op,
    input  wire [1:0]  command_level,
    input  wire [7:0]  command_group,
    input  wire [63:0] command_data,
    input  wire [1:0]  beat_write,        // one strobe a bank
    input  wire [1:0]  beat_level,
    input  wire [7:0]  beat_group,
    input  wire [63:0] beat_data,
    input  wire        beat_mask_low,
    input  wire        beat_mask_high,
    input  wire        pop_a,
    input  wire        pop_b,
    output wire [63:0] head_a,
    output wire [63:0] head_b,
    output reg         rd_valid,
    output reg  [63:0] rd_data
);

    localparam READ_A   = 2'd0;
    localparam READ_B   = 2'd1;
    localparam READ_OUT = 2'd2;
    localparam WRITE    = 2'd3;

    wire         command_write = command_op == WRITE;
    wire [127:0] bank_words;

    // BANK PORTS
    // A beat write owns its bank's port in the cycle it is valid. The
    // sequencer never issues a command to that bank in the same cycle.
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire       beat_hit = beat_write[bank];
            wire       command_hit = command_valid && command_group[0] == bank;
            wire       access = beat_hit || command_hit;
            wire       data_load = beat_hit || (command_hit && command_write);
            wire       address_clk;
            wire       data_clk;
            reg        port_enable;
            reg        port_write;
            reg  [8:0] port_address;
            reg [63:0] port_data;
            reg        port_mask_low;
            reg        port_mask_high;

            clock_gate u_address_gate (
                .clk       (clk),
                .enable    (access),
                .scan_en   (scan_en),
                .gated_clk (address_clk)
            );

            clock_gate u_data_gate (
                .clk       (clk),
                .enable    (data_load),
                .scan_en   (scan_en),
                .gated_clk (data_clk)
            );

            // The bank's enable takes the reset at a clock edge, so that it changes only at edges.
            // An access already registered when the reset is seen is made.
            always @(posedge clk)
                port_enable <= access & rst_n;

            always @(posedge address_clk) begin
                port_write <= beat_hit || command_write;
                if (beat_hit)
                    port_address <= {beat_level, beat_group[7:1]};
                else
                    port_address <= {command_level, command_group[7:1]};
            end

            always @(posedge data_clk) begin
                if (beat_hit) begin
                    port_data <= beat_data;
                    port_mask_low <= beat_mask_low;
                    port_mask_high <= beat_mask_high;
                end else begin
                    port_data <= command_data;
                    port_mask_low <= 1'b1;
                    port_mask_high <= 1'b1;
                end
            end

            sram_512x64 u_sram (
                .clk        (clk),
                .enable     (port_enable),
                .write      (port_write),
                .address    (port_address),
                .write_data (port_data),
                .write_mask ({{32{port_mask_high}}, {32{port_mask_low}}}),
                .read_data  (bank_words[64*bank +: 64])
            );
        end
    endgenerate

    // READ TAGS
    reg       read_valid_1;
    reg       read_valid_2;
    reg       read_valid_3;
    reg [1:0] read_op_1;
    reg [1:0] read_op_2;
    reg [1:0] read_op_3;
    reg       read_bank_1;
    reg       read_bank_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            read_valid_3 <= 1'b0;
        end else begin
            read_valid_1 <= command_valid && !command_write;
            read_valid_2 <= read_valid_1;
            read_valid_3 <= read_valid_2;
        end
    end

    always @(posedge clk) begin
        read_op_1 <= command_op;
        read_bank_1 <= command_group[0];
        read_op_2 <= read_op_1;
        read_bank_2 <= read_bank_1;
        read_op_3 <= read_op_2;
    end

    // READ CAPTURE
    // The macro's clock-to-output takes most of the cycle, so only the bank
    // select sits between the macro outputs and this register.
    wire       capture_clk;
    reg [63:0] read_word;

    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_valid_2),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (read_bank_2)
            read_word <= bank_words[127:64];
        else
            read_word <= bank_words[63:0];
    end

    // OPERAND QUEUES
    wire push_a = read_valid_3 && read_op_3 == READ_A;
    wire push_b = read_valid_3 && read_op_3 == READ_B;

    plane_queue u_queue_a (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push_a),
        .push_data (read_word),
        .pop       (pop_a),
        .head      (head_a)
    );

    plane_queue u_queue_b (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push_b),
        .push_data (read_word),
        .pop       (pop_b),
        .head      (head_b)
    );

    // READ-OUT REGISTER
    wire read_out = read_valid_3 && read_op_3 == READ_OUT;
    wire read_out_clk;

    clock_gate u_read_out_gate (
        .clk       (clk),
        .enable    (read_out),
        .scan_en   (scan_en),
        .gated_clk (read_out_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_valid <= 1'b0;
        else
            rd_valid <= read_out;
    end

    always @(posedge read_out_clk)
        rd_data <= read_word;

endmodule
