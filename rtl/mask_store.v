// Mask store with one bank, its port register, read capture and coverage queue.
module mask_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        read_valid,
    input  wire [8:0]  read_row,
    input  wire        write_valid,
    input  wire [8:0]  write_row,
    input  wire [63:0] write_data,     // held by the luminosity unit through the write edge

    input  wire        pop,
    output wire [63:0] head
);

    // PORT REGISTER
    reg         port_enable;
    reg         port_write;
    reg  [8:0]  port_address;
    reg         port_read;
    reg         sram_read;
    reg         capture_valid;
    reg  [63:0] capture;
    wire [63:0] read_data;
    wire        capture_clk;

    // The bank's enable and write take the core reset at a clock edge, so that they change only at
    // edges. An access already registered when the core sees the reset is made.
    always @(posedge clk) begin
        port_enable <= (read_valid | write_valid) & rst_n;
        port_write  <= write_valid & rst_n;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_read     <= 1'b0;
            sram_read     <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            port_read     <= read_valid & ~write_valid;
            sram_read     <= port_read;
            capture_valid <= sram_read;
        end
    end

    always @(posedge clk) begin
        port_address <= write_valid ? write_row : read_row;
    end

    sram_512x64 u_bank (
        .clk        (clk),
        .enable     (port_enable),
        .write      (port_write),
        .address    (port_address),
        .write_data (write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (read_data)
    );

    // READ CAPTURE
    clock_gate u_capture_gate (.clk(clk), .enable(sram_read), .scan_en(scan_en), .gated_clk(capture_clk));

    always @(posedge capture_clk) begin
        capture <= read_data;
    end

    // COVERAGE QUEUE
    operand_queue u_queue (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .push    (capture_valid),
        .data    (capture),
        .pop     (pop),
        .head    (head)
    );

endmodule
