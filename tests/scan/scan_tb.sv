`timescale 1ns/1ps

module scan_tb;

`ifdef COMPOSITOR
    localparam int CHAINS = 11;
`else
    localparam int CHAINS = 2;
`endif

    // CLOCKS
    // Both clocks shift at 25 MHz on the same edges.
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #20 clk = ~clk;
    always #20 pclk = ~pclk;

    // DEVICE UNDER TEST
    logic              rst_n = 1'b1;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = 'x;  // unknown until the marker
    logic [CHAINS-1:0] scan_out;

`ifdef COMPOSITOR
    logic         presetn = 1'b1;
    logic         test_mode = 1'b1;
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
    logic         wb_ready = 1'b0;
    logic         wb_last;
    logic [255:0] wb_data;
    logic         seq_done;

    compositor u_dut (.*);
`else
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
`endif

    // STIMULUS
    // One marker bit, three zeros, then 0011 repeated
    function automatic logic stimulus(int shift);
        if (shift == 0)
            return 1'b1;
        if (shift < 4)
            return 1'b0;
        return ((shift - 4) >> 1) & 1;
    endfunction

    // SHIFT AND COMPARE
    // Every flop starts unknown, so the first known bit at a scan output is the marker, and a chain of
    // length L shows the bit shifted in at shift t on its output at shift t + L - 1. The run ends when
    // every flop of the longest chain has carried the whole pattern, or at the limit.
    int limit;
    int flops;
    int total;
    int length[CHAINS];
    bit inverted[CHAINS];
    int differ[CHAINS];
    int unknown[CHAINS];
    int first_bad[CHAINS];

    initial begin
        int shift;
        int longest;
        int failures;
        bit done;
        logic out;

        if (!$value$plusargs("limit=%d", limit) || limit < 1) begin
            $display("scan: FAIL no chain length limit given (+limit=N)");
            $finish;
        end
        if (!$value$plusargs("flops=%d", flops) || flops < 1) begin
            $display("scan: FAIL no scan flop count given (+flops=N)");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
            differ[chain] = 0;
            unknown[chain] = 0;
            first_bad[chain] = -1;
        end

        @(negedge clk);
        scan_in = {CHAINS{stimulus(0)}};
        shift = 0;
        done = 0;
        while (!done && shift < limit) begin
            @(negedge clk);
            longest = 0;
            done = 1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                out = scan_out[chain];
                if (length[chain] == 0 && (out === 1'b0 || out === 1'b1)) begin
                    length[chain] = shift + 1;
                    inverted[chain] = out === 1'b0;
                end
                if (length[chain] == 0) begin
                    done = 0;
                end else begin
                    if (out !== 1'b0 && out !== 1'b1)
                        unknown[chain]++;
                    else if ((out ^ inverted[chain]) !== stimulus(shift - length[chain] + 1))
                        differ[chain]++;
                    if (first_bad[chain] < 0 && unknown[chain] + differ[chain] > 0)
                        first_bad[chain] = shift;
                    if (length[chain] > longest)
                        longest = length[chain];
                end
            end
            if (shift < 2 * longest + 8)
                done = 0;
            shift++;
            scan_in = {CHAINS{stimulus(shift)}};
        end

        // RESULTS
        failures = 0;
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                $display("scan: FAIL chain %0d is broken, scan_out[%0d] stayed unknown for %0d shifts",
                         chain, chain, shift);
                failures++;
                continue;
            end
            $display("scan: chain %0d length %0d", chain, length[chain]);
            total += length[chain];
            if (differ[chain] || unknown[chain]) begin
                $display("scan: FAIL chain %0d does not carry the pattern, %0d bits differ and %0d are unknown, the first at shift %0d",
                         chain, differ[chain], unknown[chain], first_bad[chain]);
                failures++;
            end else if (inverted[chain]) begin
                $display("scan: FAIL chain %0d inverts", chain);
                failures++;
            end
        end
        // A flop that the pattern passes within one shift shortens its chain, so the lengths must add up
        // to the scan flops of the netlists.
        if (failures)
            $display("scan: FAIL, %0d of %0d chains after %0d shifts", failures, CHAINS, shift);
        else if (total != flops)
            $display("scan: FAIL, the chains hold %0d stages and the netlists %0d scan flops, after %0d shifts",
                     total, flops, shift);
        else
            $display("scan: PASS, %0d chains after %0d shifts", CHAINS, shift);
        $finish;
    end

endmodule
