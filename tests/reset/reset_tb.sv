`timescale 1ns/1ps

module reset_tb;

    localparam int CYCLES = 400;

    // CLOCKS
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #4.2735 clk = ~clk;
    always #10 pclk = ~pclk;

    // DEVICE UNDER TEST
    // Every input is known from time zero, and both resets start asserted.
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

`ifdef COMPOSITOR
    logic         presetn = 1'b0;
    logic         test_mode = 1'b0;
    logic [10:0]  scan_in = '0;
    logic [10:0]  scan_out;
    logic [11:0]  paddr = '0;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [31:0]  pwdata = '0;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic         irq;
    logic         ld_valid = 1'b0;
    logic         ld_ready;
    logic         ld_last = 1'b0;
    logic [255:0] ld_data = '0;
    logic         src_valid = 1'b0;
    logic         src_ready;
    logic         src_last = 1'b0;
    logic [159:0] src_data = '0;
    logic         wb_valid;
    logic         wb_ready = 1'b1;
    logic         wb_last;
    logic [255:0] wb_data;
    logic         seq_done;

    compositor u_dut (.*);

    localparam string NAMES = "ld_ready src_ready wb_valid wb_last seq_done pready pslverr irq scan_out[10:0]";
    wire [18:0] control = {ld_ready, src_ready, wb_valid, wb_last, seq_done, pready, pslverr, irq, scan_out};
`else
    logic [1:0]  scan_in = '0;
    logic [1:0]  scan_out;
    logic        cmd_valid = 1'b0;
    logic [1:0]  cmd_op = '0;
    logic [1:0]  cmd_level = '0;
    logic [7:0]  cmd_group = '0;
    logic [3:0]  cmd_mode = '0;
    logic [7:0]  cmd_fill = '0;
    logic        cmd_whole = 1'b0;
    logic        bt_valid = 1'b0;
    logic [1:0]  bt_src = '0;
    logic        bt_use_b = 1'b0;
    logic        bt_half = 1'b0;
    logic [1:0]  bt_level = '0;
    logic [7:0]  bt_group = '0;
    logic [63:0] sd_data = '0;
    logic        wt_alpha_b_valid = 1'b0;
    logic [31:0] wt_alpha_b = '0;
    logic        wt_mix_valid = 1'b0;
    logic [31:0] wt_mix = '0;
    logic        rd_valid;
    logic [63:0] rd_data;

    plane u_dut (.*);

    localparam string NAMES = "rd_valid scan_out[1:0]";
    wire [2:0] control = {rd_valid, scan_out};
`endif

    // CHECK
    // Control outputs are sampled in the middle of both phases of both clocks, from the fifth pclk
    // cycle of the reset, the specification's minimum, until CYCLES clk cycles after the release.
    bit checking = 1'b0;
    int samples = 0;
    int unknown = 0;

    task automatic sample();
        samples++;
        if ($isunknown(control)) begin
            if (unknown < 10)
                $display("reset: FAIL at %0t ps, {%s} = %b", $realtime, NAMES, control);
            unknown++;
        end
    endtask

    always @(clk)
        if (checking)
            #2 sample();

    always @(pclk)
        if (checking)
            #5 sample();

    // RESETS
    // Both resets are held for ten pclk cycles.
    initial begin
        repeat (5) @(posedge pclk);
        checking = 1'b1;
        repeat (5) @(posedge pclk);
        #3 rst_n = 1'b1;
`ifdef COMPOSITOR
        presetn = 1'b1;
`endif
        repeat (CYCLES) @(posedge clk);
        checking = 1'b0;

        if (samples == 0)
            $display("reset: FAIL no sample taken");
        else if (unknown)
            $display("reset: FAIL %0d of %0d samples with an unknown control output", unknown, samples);
        else
            $display("reset: PASS, {%s} known in %0d samples over %0d clk cycles after the release",
                     NAMES, samples, CYCLES);
        $finish;
    end

endmodule
