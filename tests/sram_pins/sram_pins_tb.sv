`timescale 1ns/1ps

module sram_probe #(
    parameter string NAME = "",
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS = 64
) (
    input wire                    clk,
    input wire                    checking,
    input wire                    access_barred,
    input wire                    reset_pin,
    input wire                    enable,
    input wire                    write,
    input wire [ADDRESS_BITS-1:0] address,
    input wire [DATA_BITS-1:0]    write_data,
    input wire [DATA_BITS-1:0]    write_mask
);

    localparam int ROWS = 2 ** ADDRESS_BITS;

    logic [DATA_BITS-1:0] shadow [0:ROWS-1];
    realtime last_edge = -1.0;
    int changes = 0;
    int writes = 0;
    int late_writes = 0;
    int reads = 0;
    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 10)
            $display("sram_pins: FAIL %s %s", NAME, message);
    endtask

    // PIN TIMING
    always @(posedge clk)
        last_edge = $realtime;

    task automatic pin_change(input string pin);
        if (checking) begin
            changes++;
            if ($realtime != last_edge)
                fail($sformatf("%s changes at %.3f ns, %.3f ns after the last rising clk edge", pin, $realtime,
                               $realtime - last_edge));
        end
    endtask

    always @(enable)
        pin_change("enable");

    always @(write)
        pin_change("write");

    always @(address)
        pin_change("address");

    always @(write_data)
        pin_change("write_data");

    always @(write_mask)
        pin_change("write_mask");

    // SHADOW
    // The macro model's own write expression, so that unwritten bits stay unknown on both sides.
    always @(posedge clk) begin
        if (checking) begin
            if (access_barred && enable !== 1'b0)
                fail($sformatf("enable is %b at the rising clk edge at %.3f ns, after the access that the reset lets complete", enable,
                               $realtime));
            if (enable !== 1'b0 && enable !== 1'b1)
                fail($sformatf("enable is %b at %.3f ns", enable, $realtime));
            else if (enable && write !== 1'b0 && write !== 1'b1)
                fail($sformatf("write is %b at an access at %.3f ns", write, $realtime));
            else if (enable && (^address) === 1'bx)
                fail($sformatf("address is %h at an access at %.3f ns", address, $realtime));
            else if (enable && write && (^write_mask) === 1'bx)
                fail($sformatf("write_mask is %h at a write at %.3f ns", write_mask, $realtime));
        end

        if (enable === 1'b1 && write === 1'b1) begin
            shadow[address] <= (shadow[address] & ~write_mask) | (write_data & write_mask);
            writes++;
            late_writes += !reset_pin && !access_barred;
        end else if (enable === 1'b1) begin
            reads++;
        end
    end

endmodule

module sram_pins_tb;

    localparam logic [11:0] STATUS         = 12'h004;
    localparam logic [11:0] COMMAND        = 12'h100;
    localparam logic [11:0] CONST_ALPHA    = 12'h104;
    localparam logic [11:0] LUMA_WEIGHTS   = 12'h108;
    localparam logic [11:0] BACKDROP_COLOR = 12'h10C;
    localparam logic [11:0] TABLE_WRITE    = 12'h110;

    localparam int OP_LOAD        = 0;
    localparam int OP_GROUP_BEGIN = 1;
    localparam int OP_CONTENT     = 2;
    localparam int OP_GROUP_END   = 3;
    localparam int OP_MASK        = 4;
    localparam int OP_WRITEBACK   = 5;

    localparam int TARGET_TABLE     = 0;
    localparam int TARGET_LOAD      = 1;
    localparam int TARGET_CONTENT   = 2;
    localparam int TARGET_MASK      = 3;
    localparam int TARGET_WRITEBACK = 4;
    localparam int TARGET_ANY       = 5;
    localparam int TARGETS          = 6;
    localparam int TARGET_TIMEOUT   = 12000;

    // CLOCKS
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #4.2735 clk = ~clk;

    initial begin
        #3.3;
        forever #10 pclk = ~pclk;
    end

    // DEVICE UNDER TEST
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic [11:0]  paddr = '0;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [31:0]  pwdata = '0;
    wire  [31:0]  prdata;
    wire          pready;
    wire          pslverr;
    wire          irq;
    logic         ld_valid = 1'b0;
    wire          ld_ready;
    logic         ld_last = 1'b0;
    logic [255:0] ld_data = '0;
    logic         src_valid = 1'b0;
    wire          src_ready;
    logic         src_last = 1'b0;
    logic [159:0] src_data = '0;
    wire          wb_valid;
    logic         wb_ready = 1'b1;
    wire          wb_last;
    wire  [255:0] wb_data;
    wire          seq_done;
    wire  [10:0]  scan_out;

    compositor u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pclk      (pclk),
        .presetn   (presetn),
        .paddr     (paddr),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .irq       (irq),
        .ld_valid  (ld_valid),
        .ld_ready  (ld_ready),
        .ld_last   (ld_last),
        .ld_data   (ld_data),
        .src_valid (src_valid),
        .src_ready (src_ready),
        .src_last  (src_last),
        .src_data  (src_data),
        .wb_valid  (wb_valid),
        .wb_ready  (wb_ready),
        .wb_last   (wb_last),
        .wb_data   (wb_data),
        .seq_done  (seq_done),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (11'd0),
        .scan_out  (scan_out)
    );

    // RANDOM NUMBERS
    int unsigned seed = 1;
    int resets_wanted = 24;

    function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
        return low + $urandom(seed) % (high - low + 1);
    endfunction

    // CORE RESET MODEL
    // The core sees rst_n at the second rising clk edge after it changes (Compositor interface, section
    // Resets), and an access registered at that edge R is made at the next one. access_barred is 1 from
    // the second edge after R up to and including the third edge after the release.
    logic sync_first = 1'b0;
    logic sync_second = 1'b0;
    int   edge_count = 0;

    logic sync_third = 1'b0;

    always @(posedge clk) begin
        sync_first  <= rst_n;
        sync_second <= sync_first;
        sync_third  <= sync_second;
        edge_count  <= edge_count + 1;
    end

    wire access_barred = !sync_third;

    // SRAM PROBES
    bit checking = 1'b0;

`define SRAM_PROBE(probe, name, path, address_bits, data_bits) \
    sram_probe #( \
        .NAME         (name), \
        .ADDRESS_BITS (address_bits), \
        .DATA_BITS    (data_bits) \
    ) probe ( \
        .clk        (clk), \
        .checking   (checking), \
        .access_barred (access_barred), \
        .reset_pin  (rst_n), \
        .enable     (path.enable), \
        .write      (path.write), \
        .address    (path.address), \
        .write_data (path.write_data), \
        .write_mask (path.write_mask) \
    );

    `SRAM_PROBE(u_table_0, "luminosity table 0", u_dut.u_luminosity_unit.g_table[0].u_table, 8, 16)
    `SRAM_PROBE(u_table_1, "luminosity table 1", u_dut.u_luminosity_unit.g_table[1].u_table, 8, 16)
    `SRAM_PROBE(u_table_2, "luminosity table 2", u_dut.u_luminosity_unit.g_table[2].u_table, 8, 16)
    `SRAM_PROBE(u_table_3, "luminosity table 3", u_dut.u_luminosity_unit.g_table[3].u_table, 8, 16)
    `SRAM_PROBE(u_alpha_0, "alpha bank 0", u_dut.u_alpha_store.g_bank[0].u_bank, 9, 64)
    `SRAM_PROBE(u_alpha_1, "alpha bank 1", u_dut.u_alpha_store.g_bank[1].u_bank, 9, 64)
    `SRAM_PROBE(u_mask, "mask bank", u_dut.u_mask_store.u_bank, 9, 64)
    `SRAM_PROBE(u_cyan_0, "cyan plane bank 0", u_dut.u_plane_c.u_store.g_bank[0].u_sram, 9, 64)
    `SRAM_PROBE(u_cyan_1, "cyan plane bank 1", u_dut.u_plane_c.u_store.g_bank[1].u_sram, 9, 64)
    `SRAM_PROBE(u_magenta_0, "magenta plane bank 0", u_dut.u_plane_m.u_store.g_bank[0].u_sram, 9, 64)
    `SRAM_PROBE(u_magenta_1, "magenta plane bank 1", u_dut.u_plane_m.u_store.g_bank[1].u_sram, 9, 64)
    `SRAM_PROBE(u_yellow_0, "yellow plane bank 0", u_dut.u_plane_y.u_store.g_bank[0].u_sram, 9, 64)
    `SRAM_PROBE(u_yellow_1, "yellow plane bank 1", u_dut.u_plane_y.u_store.g_bank[1].u_sram, 9, 64)
    `SRAM_PROBE(u_black_0, "black plane bank 0", u_dut.u_plane_k.u_store.g_bank[0].u_sram, 9, 64)
    `SRAM_PROBE(u_black_1, "black plane bank 1", u_dut.u_plane_k.u_store.g_bank[1].u_sram, 9, 64)

    // FAILURES
    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("sram_pins: FAIL %s", message);
    endtask

    // MEMORY CONTENTS
    // Every row of each shadow against the array inside the kit's macro model.
    int rows_compared = 0;

`define COMPARE_ROWS(probe, path) \
    for (row = 0; row < probe.ROWS; row++) begin \
        rows_compared++; \
        if (probe.shadow[row] !== path.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row]) begin \
            differences++; \
            if (differences <= 5) \
                fail($sformatf("%s row %0d holds %h, the writes at its pins give %h (%s)", probe.NAME, row, \
                               path.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row], probe.shadow[row], when)); \
        end \
    end

    task automatic compare_memories(input string when);
        int row;
        int differences;
        differences = 0;
        `COMPARE_ROWS(u_table_0, u_dut.u_luminosity_unit.g_table[0].u_table)
        `COMPARE_ROWS(u_table_1, u_dut.u_luminosity_unit.g_table[1].u_table)
        `COMPARE_ROWS(u_table_2, u_dut.u_luminosity_unit.g_table[2].u_table)
        `COMPARE_ROWS(u_table_3, u_dut.u_luminosity_unit.g_table[3].u_table)
        `COMPARE_ROWS(u_alpha_0, u_dut.u_alpha_store.g_bank[0].u_bank)
        `COMPARE_ROWS(u_alpha_1, u_dut.u_alpha_store.g_bank[1].u_bank)
        `COMPARE_ROWS(u_mask, u_dut.u_mask_store.u_bank)
        `COMPARE_ROWS(u_cyan_0, u_dut.u_plane_c.u_store.g_bank[0].u_sram)
        `COMPARE_ROWS(u_cyan_1, u_dut.u_plane_c.u_store.g_bank[1].u_sram)
        `COMPARE_ROWS(u_magenta_0, u_dut.u_plane_m.u_store.g_bank[0].u_sram)
        `COMPARE_ROWS(u_magenta_1, u_dut.u_plane_m.u_store.g_bank[1].u_sram)
        `COMPARE_ROWS(u_yellow_0, u_dut.u_plane_y.u_store.g_bank[0].u_sram)
        `COMPARE_ROWS(u_yellow_1, u_dut.u_plane_y.u_store.g_bank[1].u_sram)
        `COMPARE_ROWS(u_black_0, u_dut.u_plane_k.u_store.g_bank[0].u_sram)
        `COMPARE_ROWS(u_black_1, u_dut.u_plane_k.u_store.g_bank[1].u_sram)
        if (differences > 5)
            fail($sformatf("%0d rows differ in all (%s)", differences, when));
    endtask

    // TABLE WRITES
    // Each accepted TABLE_WRITE entry is expected once at the pins of all four tables, in order. A reset
    // discards the entries that are still waiting, so the expectation moves on to the end of the list.
    logic [16:0] table_expected [$];
    int          table_next [0:3] = '{0, 0, 0, 0};
    int          table_matched = 0;
    int          last_table_edge = -100;

    function automatic bit table_write_at(input int k);
        case (k)
            0: return u_table_0.enable === 1'b1 && u_table_0.write === 1'b1;
            1: return u_table_1.enable === 1'b1 && u_table_1.write === 1'b1;
            2: return u_table_2.enable === 1'b1 && u_table_2.write === 1'b1;
            default: return u_table_3.enable === 1'b1 && u_table_3.write === 1'b1;
        endcase
    endfunction

    task automatic check_table_write(input int k, input logic [7:0] address, input logic [15:0] data,
                                     input logic [15:0] mask);
        logic [16:0] entry;
        logic [15:0] wanted_mask;

        if (table_next[k] >= table_expected.size()) begin
            fail($sformatf("luminosity table %0d written at %.3f ns at index %h with mask %h, and no TABLE_WRITE entry is waiting",
                           k, $realtime, address, mask));
            return;
        end

        entry = table_expected[table_next[k]];
        table_next[k]++;
        wanted_mask = entry[16] ? 16'hFF00 : 16'h00FF;
        if (address !== entry[7:0] || mask !== wanted_mask || (data & mask) !== ({2{entry[15:8]}} & wanted_mask))
            fail($sformatf("luminosity table %0d written at %.3f ns with index %h data %h mask %h, the next entry is index %h value %h level %0d",
                           k, $realtime, address, data, mask, entry[7:0], entry[15:8], entry[16]));
        else
            table_matched++;
    endtask

    always @(posedge clk) begin
        if (checking) begin
            if (table_write_at(0))
                check_table_write(0, u_table_0.address, u_table_0.write_data, u_table_0.write_mask);
            if (table_write_at(1))
                check_table_write(1, u_table_1.address, u_table_1.write_data, u_table_1.write_mask);
            if (table_write_at(2))
                check_table_write(2, u_table_2.address, u_table_2.write_data, u_table_2.write_mask);
            if (table_write_at(3))
                check_table_write(3, u_table_3.address, u_table_3.write_data, u_table_3.write_mask);
            if (table_write_at(0))
                last_table_edge = edge_count;
        end
    end

    function automatic int tables_waiting();
        return table_expected.size() - table_next[0];
    endfunction

    // APB
    int apb_refused = 0;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
        int waits;

        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = write ? data : 32'd0;

        @(negedge pclk);
        penable = 1'b1;
        waits   = 0;
        while (pready !== 1'b1) begin
            @(negedge pclk);
            waits++;
            if (waits == 20)
                fail($sformatf("APB access of %h gets no pready in %0d cycles", address, waits));
        end
        read_data = prdata;
        error     = pslverr;

        // The core can take the entry two clk cycles after the pclk edge that accepted it.
        if (write && !error && address == TABLE_WRITE)
            table_expected.push_back(data[16:0]);

        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
    endtask

    // A refused write waits until the queue has room and the core is out of reset, then goes again.
    // After a reset the rest of the round is dropped, so that the next round starts with its LOAD.
    bit round_cut = 1'b0;

    task automatic queue_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] status;
        bit error;

        while (!round_cut) begin
            apb_access(1'b1, address, data, status, error);
            if (!error)
                break;

            apb_refused++;
            do begin
                repeat (4) @(negedge pclk);
                apb_access(1'b0, STATUS, 32'd0, status, error);
            end while (status[0] || status[2]);
        end
    endtask

    task automatic command(input int op, input int level, input int form, input int isolated, input int mask_enable,
                           input int mask_level, input int mode);
        queue_write(COMMAND, op | (level << 4) | (form << 8) | (isolated << 12) | (mask_enable << 16)
                             | (mask_level << 17) | (mode << 20));
    endtask

    task automatic table_burst(input int count);
        repeat (count)
            queue_write(TABLE_WRITE, random_range(0, 255) | (random_range(0, 255) << 8) | (random_range(0, 1) << 16));
    endtask

    // TRAFFIC
    // Table bursts are queued behind a COMMAND or a MASK, so that the core takes them in consecutive clocks.
    int rounds = 0;

    function automatic int random_mode();
        case (random_range(0, 5))
            0:       return 0;
            1:       return 1;
            2:       return 2;
            3:       return 4;
            4:       return 5;
            default: return 10;
        endcase
    endfunction

    task automatic run_round();
        rounds++;

        queue_write(LUMA_WEIGHTS, $urandom(seed));
        queue_write(CONST_ALPHA, random_range(0, 255));
        queue_write(BACKDROP_COLOR, $urandom(seed));
        table_burst(random_range(1, 3));

        command(OP_LOAD, 0, 0, 0, 0, 0, 0);
        command(OP_CONTENT, 0, 0, 0, random_range(0, 1), random_range(0, 1), random_mode());
        table_burst(random_range(6, 12));

        command(OP_MASK, 0, 0, 0, 0, random_range(0, 1), 0);
        table_burst(random_range(6, 12));

        if (random_range(0, 1)) begin
            command(OP_GROUP_BEGIN, 1, random_range(0, 2), 0, 0, 0, 0);
            command(OP_CONTENT, 1, 0, 0, random_range(0, 1), random_range(0, 1), random_mode());
            command(OP_GROUP_END, 1, 0, 1, random_range(0, 1), random_range(0, 1), 0);
        end

        command(OP_WRITEBACK, 0, 0, 0, 0, 0, 0);
    endtask

    // STREAMS
    // The streams offer a beat in most clocks, and restart their beat counts after each reset.
    bit clear_streams = 1'b0;
    int load_count = 0;
    int source_count = 0;
    int load_beats = 0;
    int source_beats = 0;
    int writeback_beats = 0;

    function automatic logic [255:0] random_beat();
        logic [255:0] beat;
        for (int i = 0; i < 8; i++)
            beat[32*i +: 32] = $urandom(seed);
        return beat;
    endfunction

    always @(posedge clk) begin
        if (ld_valid && ld_ready) begin
            load_count++;
            load_beats++;
            ld_data <= random_beat();
        end
        if (src_valid && src_ready) begin
            source_count++;
            source_beats++;
            src_data <= random_beat();
        end
        if (wb_valid && wb_ready)
            writeback_beats++;
        if (clear_streams) begin
            load_count    = 0;
            source_count  = 0;
            clear_streams = 1'b0;
        end

        ld_valid  <= random_range(0, 7) != 0;
        ld_last   <= (load_count % 320) == 319;
        src_valid <= random_range(0, 7) != 0;
        src_last  <= (source_count % 512) == 511;
        wb_ready  <= random_range(0, 5) != 0;
    end

    // RESET TARGETS
    function automatic string target_name(input int target);
        case (target)
            TARGET_TABLE:     return "table writes";
            TARGET_LOAD:      return "LOAD beats";
            TARGET_CONTENT:   return "CONTENT beats";
            TARGET_MASK:      return "MASK writes";
            TARGET_WRITEBACK: return "WRITEBACK beats";
            default:          return "any clock";
        endcase
    endfunction

    int target_hits [0:TARGETS-1] = '{0, 0, 0, 0, 0, 0};

    task automatic wait_for_target(input int target, output bit hit);
        int goal;
        int seen;
        int waited;

        seen   = 0;
        waited = 0;
        hit    = 1'b0;
        case (target)
            TARGET_LOAD:      goal = random_range(1, 318);
            TARGET_CONTENT:   goal = random_range(1, 510);
            TARGET_WRITEBACK: goal = random_range(1, 318);
            TARGET_ANY:       goal = random_range(20, 1500);
            default:          goal = 1;
        endcase

        while (!hit && waited < TARGET_TIMEOUT) begin
            @(posedge clk);
            waited++;
            case (target)
                TARGET_TABLE:     seen += table_write_at(0) && tables_waiting() >= 6;
                TARGET_LOAD:      seen += ld_valid && ld_ready;
                TARGET_CONTENT:   seen += src_valid && src_ready;
                TARGET_MASK:      seen += u_mask.enable === 1'b1 && u_mask.write === 1'b1;
                TARGET_WRITEBACK: seen += wb_valid && wb_ready;
                default:          seen++;
            endcase
            hit = seen >= goal;
        end

        if (target == TARGET_TABLE)
            repeat (random_range(0, 2)) @(posedge clk);
        if (target == TARGET_MASK)
            repeat (random_range(0, 200)) @(posedge clk);
    endtask

    // RESETS
    int resets = 0;
    int tables_cut = 0;
    int tables_discarded = 0;

    // rst_n changes strictly inside a clk period, never at a rising edge.
    function automatic realtime random_phase();
        return random_range(100, 8400) / 1000.0;
    endfunction

    task automatic core_reset(input int target, input bit hit);
        realtime fall_time;
        realtime edge_r;
        int r_count;
        int hold;
        int waiting;
        bit cut;
        string outcome;

        #(random_phase());
        rst_n = 1'b0;
        fall_time = $realtime;

        @(posedge clk);
        @(posedge clk);
        edge_r  = $realtime;
        r_count = edge_count;

        @(posedge clk);
        @(posedge clk);
        compare_memories($sformatf("reset %0d", resets + 1));

        hold = random_range(14, 40);
        repeat (hold - 4) @(posedge clk);
        #(random_phase());

        if (table_next[1] != table_next[0] || table_next[2] != table_next[0] || table_next[3] != table_next[0])
            fail($sformatf("the tables took different numbers of TABLE_WRITE entries before reset %0d: %0d %0d %0d %0d",
                           resets + 1, table_next[0], table_next[1], table_next[2], table_next[3]));
        waiting = tables_waiting();
        cut = waiting > 0 && last_table_edge >= r_count - 1 && last_table_edge <= r_count + 1;
        tables_cut += cut;
        tables_discarded += waiting;
        for (int k = 0; k < 4; k++)
            table_next[k] = table_expected.size();

        clear_streams = 1'b1;
        round_cut = 1'b1;
        rst_n = 1'b1;
        resets++;
        target_hits[target] += hit;
        outcome = $sformatf("%0d TABLE_WRITE entries discarded", waiting);
        if (cut)
            outcome = {outcome, ", table writes cut"};
        if (!hit)
            outcome = {outcome, ", target not reached"};
        $display("sram_pins: reset %0d at %s, rst_n low from %.3f to %.3f ns, R at %.3f ns, %s", resets,
                 target_name(target), fall_time, $realtime, edge_r, outcome);
    endtask

    // SUMMARY
    int changes = 0;
    int writes = 0;
    int late_writes = 0;
    int probe_failures = 0;

    task automatic tally(input string name, input int probe_changes, input int probe_writes, input int probe_late,
                         input int probe_reads, input int probe_fails);
        changes += probe_changes;
        writes += probe_writes;
        late_writes += probe_late;
        probe_failures += probe_fails;
        if (probe_writes == 0 || probe_reads == 0)
            fail($sformatf("%s has %0d writes and %0d reads", name, probe_writes, probe_reads));
    endtask

`define TALLY(probe) \
    tally(probe.NAME, probe.changes, probe.writes, probe.late_writes, probe.reads, probe.failures);

    // RUN
    initial begin
        bit hit;
        int target;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("resets=%d", resets_wanted));
        $display("sram_pins: seed %0d, %0d resets", seed, resets_wanted);

        repeat (10) @(posedge pclk);
        #3 rst_n = 1'b1;
        presetn = 1'b1;
        repeat (30) @(posedge clk);
        checking = 1'b1;

        fork
            forever begin
                round_cut = 1'b0;
                run_round();
            end
        join_none

        while (resets < resets_wanted) begin
            target = resets % TARGETS;
            wait_for_target(target, hit);
            core_reset(target, hit);
            repeat (random_range(20, 200)) @(posedge clk);
        end

        repeat (500) @(posedge clk);
        compare_memories("end of the run");

        // TOTALS
        `TALLY(u_table_0)
        `TALLY(u_table_1)
        `TALLY(u_table_2)
        `TALLY(u_table_3)
        `TALLY(u_alpha_0)
        `TALLY(u_alpha_1)
        `TALLY(u_mask)
        `TALLY(u_cyan_0)
        `TALLY(u_cyan_1)
        `TALLY(u_magenta_0)
        `TALLY(u_magenta_1)
        `TALLY(u_yellow_0)
        `TALLY(u_yellow_1)
        `TALLY(u_black_0)
        `TALLY(u_black_1)

        $display("sram_pins: %0d rounds started, %0d APB writes refused and repeated, beats %0d load %0d source %0d writeback",
                 rounds, apb_refused, load_beats, source_beats, writeback_beats);
        $display("sram_pins: %0d SRAM writes at rising clk edges after a fall of rst_n and up to the edge after its edge R", late_writes);
        $display("sram_pins: resets reaching their target: table %0d, load %0d, content %0d, mask %0d, writeback %0d, any %0d",
                 target_hits[TARGET_TABLE], target_hits[TARGET_LOAD], target_hits[TARGET_CONTENT],
                 target_hits[TARGET_MASK], target_hits[TARGET_WRITEBACK], target_hits[TARGET_ANY]);

        if (resets < 20)
            fail($sformatf("only %0d resets", resets));
        if (tables_cut == 0)
            fail("no reset cut a burst of table writes");
        for (int k = 0; k < TARGETS; k++)
            if (target_hits[k] == 0)
                fail($sformatf("no reset reached its target, %s", target_name(k)));
        if (changes == 0 || writes == 0 || table_matched == 0)
            fail($sformatf("%0d pin changes, %0d writes and %0d table writes checked", changes, writes, table_matched));

        if (failures == 0 && probe_failures == 0)
            $display("sram_pins: PASS, %0d resets (%0d cutting table writes, %0d entries discarded), %0d pin changes checked, %0d writes checked (%0d TABLE_WRITE entries at all four tables), %0d rows compared",
                     resets, tables_cut, tables_discarded, changes, writes, table_matched / 4, rows_compared);
        else
            $display("sram_pins: FAIL, %0d failures at the pins and %0d in contents and traffic", probe_failures, failures);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1_000_000;
        $display("sram_pins: FAIL simulation time limit reached after %0d resets", resets);
        $finish;
    end

endmodule
