// Alpha level store with two banks, their port registers, read capture and operand queues A and B.
module alpha_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        run_writeback,

    // READS
    input  wire        read_a_valid,
    input  wire        read_a_bank,
    input  wire [8:0]  read_a_row,
    input  wire        read_b_valid,
    input  wire        read_b_bank,
    input  wire [8:0]  read_b_row,

    // BEAT WRITE, ONE BANK
    input  wire        beat_write_valid,
    input  wire        beat_write_bank,
    input  wire [8:0]  beat_write_row,
    input  wire [63:0] beat_write_data,
    input  wire [1:0]  beat_write_halves,

    // LOAD WRITE, BOTH BANKS
    input  wire        load_write_valid,
    input  wire [8:0]  load_write_row,
    input  wire [63:0] load_write_data_0,
    input  wire [63:0] load_write_data_1,

    // OPERAND QUEUES
    input  wire        pop_a,
    input  wire        pop_b,
    output wire [63:0] head_a,
    output wire [63:0] head_b,
    output reg  [63:0] capture_a
);

    // PORT REGISTERS
    reg  [1:0]  port_enable;
    reg  [1:0]  port_write;
    reg  [8:0]  port_address [0:1];
    reg  [63:0] port_data [0:1];
    reg  [1:0]  port_halves [0:1];
    reg  [1:0]  read_to_a;
    reg  [1:0]  read_to_b;
    wire [63:0] read_data [0:1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            wire beat_here = beat_write_valid & (beat_write_bank == b);
            wire a_here    = read_a_valid & (read_a_bank == b);
            wire b_here    = read_b_valid & (read_b_bank == b);
            wire writing   = beat_here | load_write_valid;

            // The bank's enable and write take the core reset at a clock edge, so that they change
            // only at edges. An access already registered when the core sees the reset is made.
            always @(posedge clk) begin
                port_enable[b] <= (writing | a_here | b_here) & rst_n;
                port_write[b]  <= writing & rst_n;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_to_a[b] <= 1'b0;
                    read_to_b[b] <= 1'b0;
                end else begin
                    read_to_a[b] <= ~writing & a_here;
                    read_to_b[b] <= ~writing & ~a_here & b_here;
                end
            end

            always @(posedge clk) begin
                port_address[b] <= beat_here ? beat_write_row
                                 : load_write_valid ? load_write_row
                                 : a_here ? read_a_row
                                 : read_b_row;
                port_data[b]    <= beat_here ? beat_write_data : (b == 0 ? load_write_data_0 : load_write_data_1);
                port_halves[b]  <= beat_here ? beat_write_halves : 2'b11;
            end

            sram_512x64 u_bank (
                .clk        (clk),
                .enable     (port_enable[b]),
                .write      (port_write[b]),
                .address    (port_address[b]),
                .write_data (port_data[b]),
                .write_mask ({{32{port_halves[b][1]}}, {32{port_halves[b][0]}}}),
                .read_data  (read_data[b])
            );
        end
    endgenerate

    // READ CAPTURE
    reg  [1:0]  sram_to_a;
    reg  [1:0]  sram_to_b;
    reg         capture_a_valid;
    reg         capture_b_valid;
    reg  [63:0] capture_b;
    wire        capture_a_clk;
    wire        capture_b_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_to_a       <= 2'b00;
            sram_to_b       <= 2'b00;
            capture_a_valid <= 1'b0;
            capture_b_valid <= 1'b0;
        end else begin
            sram_to_a       <= read_to_a;
            sram_to_b       <= read_to_b;
            capture_a_valid <= (sram_to_a != 2'b00);
            capture_b_valid <= (sram_to_b != 2'b00);
        end
    end

    clock_gate u_capture_a_gate (.clk(clk), .enable(sram_to_a != 2'b00), .scan_en(scan_en), .gated_clk(capture_a_clk));
    clock_gate u_capture_b_gate (.clk(clk), .enable(sram_to_b != 2'b00), .scan_en(scan_en), .gated_clk(capture_b_clk));

    always @(posedge capture_a_clk) begin
        capture_a <= sram_to_a[1] ? read_data[1] : read_data[0];
    end

    always @(posedge capture_b_clk) begin
        capture_b <= sram_to_b[1] ? read_data[1] : read_data[0];
    end

    // OPERAND QUEUES
    operand_queue u_queue_a (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .push    (capture_a_valid & ~run_writeback),
        .data    (capture_a),
        .pop     (pop_a),
        .head    (head_a)
    );

    operand_queue u_queue_b (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .push    (capture_b_valid),
        .data    (capture_b),
        .pop     (pop_b),
        .head    (head_b)
    );

endmodule
