`timescale 1ns/1ps

module compositor_tb;

  // FORMATS AND LIMITS
  localparam int LOAD_BEATS = 320;
  localparam int SOURCE_BEATS = 512;
  localparam int APB_DEPTH = 4096;
  localparam int META_DEPTH = 512;
  localparam int LOAD_DEPTH = 4096;
  localparam int SOURCE_DEPTH = 8192;
  localparam int WRITEBACK_DEPTH = 4096;
  localparam int TILE_DEPTH = 64;
  localparam int BAD_LAST_DEPTH = 4;
  localparam int QUEUE_ENTRIES = 16;
  localparam int LOAD_RESET_STALL = 6;         // clocks without ld_valid before a load beat that rst_n cuts
  localparam int PRESETN_ACCESS_CYCLES = 7;    // presetn rise to the end of an access started at once
  localparam int PROGRESS_LIMIT = 10000;       // clocks without a stream transfer or pass
  localparam int APB_WAIT_LIMIT = 200;         // wait states of one access
  localparam real RUN_LIMIT_NS = 1.5e6;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_DONE_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h100;
  localparam logic [11:0] ADDRESS_CONST_ALPHA = 12'h104;
  localparam logic [11:0] ADDRESS_LUMA_WEIGHTS = 12'h108;
  localparam logic [11:0] ADDRESS_BACKDROP_COLOR = 12'h10C;
  localparam logic [11:0] ADDRESS_TABLE_WRITE = 12'h110;
  localparam logic [31:0] ID_VALUE = 32'h534D_4301;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;

  // PASS LIST
  localparam int OP_LOAD = 0;
  localparam int OP_CONTENT = 2;
  localparam int OP_WRITEBACK = 5;
  localparam int PASS_LOST = 'h10;
  localparam int PASS_UNREPORTED = 'h20;

  // RESET KINDS AND REFERENCES
  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_CORE_HELD = 3;
  localparam int AFTER_SOURCE_BEAT = 0;
  localparam int AFTER_LOAD_BEAT = 1;
  localparam int AFTER_LAST_SOURCE = 2;

  // MARKERS
  localparam logic [15:0] MARKER_WAIT_PASSES = 16'hFFFF;
  localparam logic [15:0] MARKER_CHECK_IRQ = 16'hFFFE;
  localparam logic [15:0] MARKER_RESET = 16'hFFFD;
  localparam logic [15:0] MARKER_HOLD_WRITEBACK = 16'hFFFC;
  localparam logic [15:0] MARKER_WAIT_EMPTY = 16'hFFFB;
  localparam logic [15:0] MARKER_EXPECT_FULL = 16'hFFFA;
  localparam logic [15:0] MARKER_BAD_LAST = 16'hFFF9;
  localparam logic [15:0] MARKER_WAIT_BEAT = 16'hFFF8;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;
  logic         ld_valid;
  wire          ld_ready;
  logic         ld_last;
  logic [255:0] ld_data;
  logic         src_valid;
  wire          src_ready;
  logic         src_last;
  logic [159:0] src_data;
  wire          wb_valid;
  logic         wb_ready;
  wire          wb_last;
  wire  [255:0] wb_data;
  wire          seq_done;
  logic         scan_en;
  logic         test_mode;
  logic [10:0]  scan_in;
  wire  [10:0]  scan_out;

  compositor dut (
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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CASE DATA
  string        test_name;
  logic [47:0]  apb_lines [0:APB_DEPTH-1];
  logic [31:0]  meta [0:META_DEPTH-1];
  logic [255:0] load_beats [0:LOAD_DEPTH-1];
  logic [159:0] source_beats [0:SOURCE_DEPTH-1];
  logic [255:0] writeback_beats [0:WRITEBACK_DEPTH-1];
  int           apb_total;
  int           pulse_total;
  int           error_total;
  int           load_total;
  int           source_total;
  int           writeback_total;
  int           pass_count;

  // RUN SELECTION
  bit           is_workload;
  bit           is_gaps;
  bit           is_stalls;
  bit           is_apb_errors;

  // BENCH STATE
  int           cycle;
  bit           failed;
  bit           reset_checks_armed;
  bit           streams_on;
  bit           reset_low_seen;
  int           idle_clocks;

  int           load_pointer;
  int           source_pointer;
  int           writeback_pointer;
  int           load_gap_beat;
  int           load_gap_left;
  int           source_gap_beat;
  int           source_gap_left;
  int           writeback_gap_beat;
  int           writeback_gap_left;
  bit           writeback_hold;
  int           bad_load [0:BAD_LAST_DEPTH-1];
  int           bad_source [0:BAD_LAST_DEPTH-1];
  int           bad_load_count;
  int           bad_source_count;

  int           pass_index;
  int           seq_count;
  int           done_expected;
  int           pass_load;
  int           pass_source;
  bit           source_pass_full;
  int           pass_writeback;
  int           last_source_clock;
  int           last_writeback_clock;
  int           content_count;
  int           latency_min;
  int           latency_max;
  int           load_start_clock [0:TILE_DEPTH-1];
  int           loads_started;
  int           writebacks_done;
  int           tile_max;

  int           load_commands;
  int           content_commands;
  int           writeback_commands;
  int           load_passes;
  int           content_passes;
  int           writeback_passes;

  int           core_reset_trigger;
  int           core_reset_reference;
  int           core_reset_offset;
  bit           core_reset_done;
  bit           core_reset_held;
  int           core_reset_wait;             // clk edges left before the core sees rst_n
  int           load_stall_beat;
  int           credits;
  bit           reject_next_write;
  logic [2:0]   irq_enable;

  // FAILURE
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // CLOCKS
  real period_ns;
  real clk_low_ns;
  real clk_high_ns;
  bit  clk_hold;                               // skips rising edges of clk

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.547;
    clk_low_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    forever begin
      #(clk_low_ns) clk = !clk_hold;
      #(clk_high_ns) clk = 0;
    end
  end

  // odd starting phase against clk
  initial begin
    pclk = 0;
    #3.7;
    forever #10 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, RUN_LIMIT_NS));
  end

  // STIMULUS POLICY
  function automatic int load_gap(input int beat);
    int n;
    n = beat % LOAD_BEATS;
    if (beat == load_stall_beat) return LOAD_RESET_STALL;
    if (is_stalls) begin
      if (n == 160) return 200;
      if (n == LOAD_BEATS - 1) return 3;
      if (n % 37 == 5) return 2;
    end
    return 0;
  endfunction

  function automatic int source_gap(input int beat);
    int n;
    int pass;
    n = beat % SOURCE_BEATS;
    pass = beat / SOURCE_BEATS;
    if (is_gaps && pass > 0) begin
      if (n == SOURCE_BEATS - 1) return 3;
      if (n % 2 == 1) return (n / 2) % 4;
      if (n % 64 == 10) return 2;
    end
    if (is_stalls) begin
      if (n == 300) return 40;
      if (n == SOURCE_BEATS - 1) return 5;
      if (n % 13 == 7) return 1;
    end
    return 0;
  endfunction

  function automatic bit source_full_rate(input int pass);
    for (int n = 0; n < SOURCE_BEATS; n++)
      if (source_gap(pass * SOURCE_BEATS + n) != 0) return 0;
    return 1;
  endfunction

  function automatic int writeback_gap(input int beat);
    int n;
    n = beat % LOAD_BEATS;
    if (is_stalls) begin
      if (n == 0) return 150;
      if (n == 100) return 300;
      if (n == LOAD_BEATS - 1) return 64;
      if (n % 29 == 3) return 2;
    end
    return 0;
  endfunction

  function automatic bit bad_load_beat(input int beat);
    for (int i = 0; i < bad_load_count; i++)
      if (bad_load[i] == beat) return 1;
    return 0;
  endfunction

  function automatic bit bad_source_beat(input int beat);
    for (int i = 0; i < bad_source_count; i++)
      if (bad_source[i] == beat) return 1;
    return 0;
  endfunction

  function automatic int pass_op(input int index);
    if (index >= pass_count) return -1;
    return meta[7 + index] & 7;
  endfunction

  function automatic int pass_flags(input int index);
    if (index >= pass_count) return 0;
    return meta[7 + index] & 'hF0;
  endfunction

  // STREAMS
  // Inputs are driven and outputs sampled at the falling edge of clk, so a transfer decided
  // here takes place at the next rising edge, which is clock cycle + 1.
  task automatic finish_pass(input int clock);
    int op;
    int latency;
    op = pass_op(pass_index);
    if (op < 0)
      fail($sformatf("seq_done at clock %0d with no pass pending (%0d passes expected)", clock, pass_count));
    if ((pass_flags(pass_index) & PASS_LOST) != 0)
      fail($sformatf("seq_done at clock %0d for pass %0d, which rst_n cut short", clock, pass_index));
    case (op)
      OP_LOAD:
        if (pass_load != LOAD_BEATS)
          fail($sformatf("seq_done of LOAD pass %0d at clock %0d after %0d load beats", pass_index, clock, pass_load));
      OP_CONTENT: begin
        if (pass_source != SOURCE_BEATS)
          fail($sformatf("seq_done of CONTENT pass %0d at clock %0d after %0d source beats", pass_index, clock, pass_source));
        latency = clock - 1 - last_source_clock;
        if (content_count == 0 || latency < latency_min) latency_min = latency;
        if (content_count == 0 || latency > latency_max) latency_max = latency;
        content_count++;
      end
      OP_WRITEBACK: begin
        if (pass_writeback != LOAD_BEATS)
          fail($sformatf("seq_done of WRITEBACK pass %0d at clock %0d after %0d beats", pass_index, clock, pass_writeback));
        if (clock != last_writeback_clock + 1)
          fail($sformatf("seq_done of WRITEBACK pass %0d at clock %0d, wb_last transfer at clock %0d",
                         pass_index, clock, last_writeback_clock));
      end
      default: ;
    endcase
    if ((pass_flags(pass_index) & PASS_UNREPORTED) == 0) done_expected++;
    pass_index++;
    seq_count++;
    pass_load = 0;
    pass_source = 0;
    pass_writeback = 0;
  endtask

  task automatic drive_load(input int clock);
    bit offer;
    offer = 0;
    if (load_pointer < load_total) begin
      if (load_gap_beat != load_pointer) begin
        load_gap_beat = load_pointer;
        load_gap_left = load_gap(load_pointer);
      end
      if (load_gap_left > 0) begin
        if (ld_ready) load_gap_left--;
      end else begin
        offer = 1;
      end
    end
    if (is_workload && pass_load > 0 && pass_load < LOAD_BEATS && !ld_ready)
      fail($sformatf("ld_ready drops at clock %0d after %0d beats of a LOAD at full rate", clock, pass_load));
    ld_valid = offer;
    ld_data = offer ? load_beats[load_pointer] : ~load_beats[load_pointer % LOAD_DEPTH];
    ld_last = offer && (((load_pointer % LOAD_BEATS) == LOAD_BEATS - 1) ^ bad_load_beat(load_pointer));
    if (offer && ld_ready) begin
      if (pass_op(pass_index) != OP_LOAD)
        fail($sformatf("load beat %0d taken at clock %0d during pass %0d, which is not a LOAD", load_pointer, clock, pass_index));
      if (pass_load == 0) begin
        if (load_passes == load_commands)
          fail($sformatf("load beat %0d taken at clock %0d before its LOAD command was written", load_pointer, clock));
        load_passes++;
        if (loads_started < TILE_DEPTH) begin
          load_start_clock[loads_started] = clock;
          loads_started++;
        end
      end
      pass_load++;
      load_pointer++;
      idle_clocks = 0;
    end
  endtask

  task automatic drive_source(input int clock);
    bit offer;
    offer = 0;
    if (source_pointer < source_total) begin
      if (source_gap_beat != source_pointer) begin
        source_gap_beat = source_pointer;
        source_gap_left = source_gap(source_pointer);
      end
      if (source_gap_left > 0) begin
        if (src_ready) source_gap_left--;
      end else begin
        offer = 1;
      end
    end
    // src_ready never drops for a bank conflict, masked or not
    if (source_pass_full && pass_source > 0 && pass_source < SOURCE_BEATS && !src_ready)
      fail($sformatf("src_ready drops at clock %0d after %0d beats of a CONTENT at full rate", clock, pass_source));
    src_valid = offer;
    src_data = offer ? source_beats[source_pointer] : ~source_beats[source_pointer % SOURCE_DEPTH];
    src_last = offer && (((source_pointer % SOURCE_BEATS) == SOURCE_BEATS - 1) ^ bad_source_beat(source_pointer));
    if (offer && src_ready) begin
      if (pass_op(pass_index) != OP_CONTENT)
        fail($sformatf("source beat %0d taken at clock %0d during pass %0d, which is not a CONTENT", source_pointer, clock, pass_index));
      if (pass_source == 0) begin
        if (content_passes == content_commands)
          fail($sformatf("source beat %0d taken at clock %0d before its CONTENT command was written", source_pointer, clock));
        content_passes++;
        source_pass_full = source_full_rate(source_pointer / SOURCE_BEATS);
      end
      pass_source++;
      source_pointer++;
      last_source_clock = clock;
      idle_clocks = 0;
    end
  endtask

  task automatic drive_writeback(input int clock);
    bit accept;
    accept = 0;
    if (!writeback_hold) begin
      if (writeback_gap_beat != writeback_pointer) begin
        writeback_gap_beat = writeback_pointer;
        writeback_gap_left = writeback_gap(writeback_pointer);
      end
      if (writeback_gap_left > 0) begin
        if (wb_valid) writeback_gap_left--;
      end else begin
        accept = 1;
      end
    end
    if (is_workload && pass_writeback > 0 && pass_writeback < LOAD_BEATS && !wb_valid)
      fail($sformatf("wb_valid drops at clock %0d after %0d beats of a WRITEBACK at full rate", clock, pass_writeback));
    wb_ready = accept;
    if (accept && wb_valid) begin
      if (writeback_pointer >= writeback_total)
        fail($sformatf("writeback beat %0d at clock %0d, only %0d expected", writeback_pointer, clock, writeback_total));
      if (pass_op(pass_index) != OP_WRITEBACK)
        fail($sformatf("writeback beat %0d at clock %0d during pass %0d, which is not a WRITEBACK", writeback_pointer, clock, pass_index));
      if (pass_writeback == 0) begin
        if (writeback_passes == writeback_commands)
          fail($sformatf("writeback beat %0d at clock %0d before its WRITEBACK command was written", writeback_pointer, clock));
        writeback_passes++;
      end
      if (wb_data !== writeback_beats[writeback_pointer])
        fail($sformatf("writeback beat %0d (beat %0d of its pass) at clock %0d: got %h, expected %h",
                       writeback_pointer, pass_writeback, clock, wb_data, writeback_beats[writeback_pointer]));
      if (wb_last !== (pass_writeback == LOAD_BEATS - 1))
        fail($sformatf("wb_last is %b on writeback beat %0d (beat %0d of its pass)", wb_last, writeback_pointer, pass_writeback));
      if (pass_writeback == LOAD_BEATS - 1) begin
        last_writeback_clock = clock;
        if (writebacks_done < loads_started && clock - load_start_clock[writebacks_done] + 1 > tile_max)
          tile_max = clock - load_start_clock[writebacks_done] + 1;
        writebacks_done++;
      end
      pass_writeback++;
      writeback_pointer++;
      idle_clocks = 0;
    end
  endtask

  task automatic offer_in_reset();
    ld_valid = load_pointer < load_total;
    ld_data = load_beats[load_pointer % LOAD_DEPTH];
    ld_last = 0;
    src_valid = source_pointer < source_total;
    src_data = source_beats[source_pointer % SOURCE_DEPTH];
    src_last = 0;
    wb_ready = 1;
  endtask

  // rst_n cuts the running pass short, so each stream moves on to the start of its next pass
  task automatic skip_lost_pass();
    if (load_pointer % LOAD_BEATS != 0) load_pointer += LOAD_BEATS - load_pointer % LOAD_BEATS;
    if (source_pointer % SOURCE_BEATS != 0) source_pointer += SOURCE_BEATS - source_pointer % SOURCE_BEATS;
    if (writeback_pointer % LOAD_BEATS != 0) writeback_pointer += LOAD_BEATS - writeback_pointer % LOAD_BEATS;
    while (pass_index < pass_count && (pass_flags(pass_index) & PASS_LOST) != 0) pass_index++;
    pass_load = 0;
    pass_source = 0;
    pass_writeback = 0;
    load_gap_beat = -1;
    source_gap_beat = -1;
    writeback_gap_beat = -1;
  endtask

  // Beat counts are those transferred so far, so rst_n falls in the clock after the last of them.
  function automatic bit reset_due(input int reference, input int trigger, input int offset, input int clock);
    case (reference)
      AFTER_SOURCE_BEAT: return source_pointer >= trigger;
      AFTER_LOAD_BEAT: return load_pointer >= trigger;
      AFTER_LAST_SOURCE: return source_pointer == trigger && clock == last_source_clock + offset;
      default: return 0;
    endcase
  endfunction

  function automatic bit core_reset_due(input int clock);
    if (core_reset_trigger < 0) return 0;
    return reset_due(core_reset_reference, core_reset_trigger, core_reset_offset, clock);
  endfunction

  always @(negedge clk) begin
    int clock;
    clock = cycle + 1;
    idle_clocks++;
    if (idle_clocks > PROGRESS_LIMIT)
      fail($sformatf("no stream transfer or pass for %0d clocks (pass %0d, load %0d, source %0d, writeback %0d)",
                     PROGRESS_LIMIT, pass_index, load_pointer, source_pointer, writeback_pointer));
    if (!rst_n && core_reset_wait > 0) begin
      // the pass is cut at the edge where the core sees rst_n, so no stream moves until then
      core_reset_wait--;
      ld_valid = 0;
      ld_last = 0;
      src_valid = 0;
      src_last = 0;
      wb_ready = 0;
    end else if (!rst_n) begin
      if (reset_checks_armed && reset_low_seen && (ld_ready || src_ready || wb_valid || seq_done))
        fail($sformatf("while rst_n is low: ld_ready %b src_ready %b wb_valid %b seq_done %b",
                       ld_ready, src_ready, wb_valid, seq_done));
      reset_low_seen = 1;
      if (streams_on) offer_in_reset();
    end else if (!streams_on) begin
      ld_valid = 0;
      src_valid = 0;
      wb_ready = 0;
    end else if (core_reset_due(clock)) begin
      // In test mode rst_n reaches the core without its synchronizer, so with clk held the
      // reset passes without a single clk edge. Otherwise the core sees it at the second edge.
      if (core_reset_held) begin
        test_mode = 1;
        clk_hold = 1;
      end
      rst_n = 0;
      core_reset_trigger = -1;
      core_reset_done = 1;
      reset_low_seen = 0;
      skip_lost_pass();
      if (core_reset_held) begin
        core_reset_wait = 0;
        offer_in_reset();
      end else begin
        core_reset_wait = 1;
        ld_valid = 0;
        ld_last = 0;
        src_valid = 0;
        src_last = 0;
        wb_ready = 0;
      end
    end else begin
      reset_low_seen = 0;
      if (seq_done) begin
        finish_pass(clock);
        idle_clocks = 0;
      end
      drive_load(clock);
      drive_source(clock);
      drive_writeback(clock);
    end
  end

  // The readies are cleared at the second rising edge of clk after rst_n falls, and at once in test mode.
  always @(negedge rst_n) begin
    if (reset_checks_armed) begin
      if (!test_mode) repeat (2) @(posedge clk);
      #0.5;
      if (ld_ready || src_ready || wb_valid || seq_done)
        fail($sformatf("0.5 ns after the core saw rst_n: ld_ready %b src_ready %b wb_valid %b seq_done %b",
                       ld_ready, src_ready, wb_valid, seq_done));
    end
  end

  // APB MASTER
  // Like the streams, APB is driven and sampled at the falling edge of pclk.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits);
    @(negedge pclk);
    if (prdata !== 32'd0)
      fail($sformatf("prdata is %h while no read is in progress", prdata));
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(negedge pclk);
    penable = 1;
    waits = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB %s of %h gets no pready within %0d cycles", write ? "write" : "read", address, APB_WAIT_LIMIT));
    end
    read_data = prdata;
    error = pslverr;

    // counted half a cycle before the write completes, so that a pass cannot start ahead of its count
    if (write && address == ADDRESS_COMMAND && !error) begin
      if (int'(data[2:0]) == OP_LOAD) load_commands++;
      if (int'(data[2:0]) == OP_CONTENT) content_commands++;
      if (int'(data[2:0]) == OP_WRITEBACK) writeback_commands++;
    end
    @(negedge pclk);
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input string what);
    bit error;
    int waits;
    apb_access(0, address, 32'd0, value, error, waits);
    if (error) fail($sformatf("%s: read of %h gives PSLVERR", what, address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value, what);
    if (value !== expected)
      fail($sformatf("%s: read of %h gives %h, expected %h", what, address, value, expected));
  endtask

  function automatic string response(input bit error);
    return error ? "PSLVERR" : "OKAY";
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    apb_access(1, address, data, value, error, waits);
    if (error !== expect_error)
      fail($sformatf("%s: write of %h to %h gives %s, expected %s", what, data, address,
                     response(error), response(expect_error)));
    if (address == ADDRESS_IRQ_ENABLE && !error) irq_enable = data[2:0];
  endtask

  task automatic read_expect_error(input logic [11:0] address, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    apb_access(0, address, 32'd0, value, error, waits);
    if (!error) fail($sformatf("%s: read of %h completes with OKAY, expected PSLVERR", what, address));
  endtask

  task automatic read_status(output logic [31:0] value, input string what);
    int level;
    apb_read(ADDRESS_STATUS, value, what);
    level = int'(value[8:4]);
    if (value[3] || value[31:9] != 0 || level > QUEUE_ENTRIES
        || value[1] != (level == 0) || value[2] != (level == QUEUE_ENTRIES))
      fail($sformatf("%s: STATUS reads %h, its fields disagree", what, value));
  endtask

  function automatic bit irq_expected(input logic [2:0] status);
    return |(status & irq_enable);
  endfunction

  // QUEUE
  task automatic queue_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] status;
    while (credits == 0) begin
      read_status(status, "queue space");
      if (status[0]) fail("queue space: CORE_RESET reads 1 outside a core reset");
      credits = QUEUE_ENTRIES - int'(status[8:4]);
      if (credits == 0) repeat (4) @(negedge pclk);
    end
    write_expect(address, data, 0, "queued write");
    credits--;
  endtask

  task automatic wait_queue_empty();
    logic [31:0] status;
    forever begin
      read_status(status, "queue empty");
      if (status[1]) break;
      repeat (4) @(negedge pclk);
    end
    credits = QUEUE_ENTRIES;
  endtask

  task automatic wait_passes(input int expected);
    while (seq_count < expected) @(negedge pclk);
    if (seq_count > expected)
      fail($sformatf("%0d seq_done pulses where %0d passes were queued", seq_count, expected));
    wait_queue_empty();
    repeat (4) @(negedge pclk);
    if (seq_count != expected)
      fail($sformatf("%0d seq_done pulses where %0d passes were queued", seq_count, expected));
  endtask

  // INTERRUPTS
  task automatic irq_enable_sweep(input logic [2:0] status);
    logic [2:0] saved;
    saved = irq_enable;
    for (int enable = 0; enable < 8; enable++) begin
      write_expect(ADDRESS_IRQ_ENABLE, enable, 0, "IRQ_ENABLE sweep");
      read_expect(ADDRESS_IRQ_ENABLE, enable, "IRQ_ENABLE sweep");
      if (irq !== irq_expected(status))
        fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, status, irq_enable));
    end
    write_expect(ADDRESS_IRQ_STATUS, {29'd0, ~status}, 0, "IRQ_STATUS write of clear bits");
    read_expect(ADDRESS_IRQ_STATUS, {29'd0, status}, "IRQ_STATUS after writing 1 to clear bits");
    write_expect(ADDRESS_IRQ_ENABLE, {29'd0, saved}, 0, "IRQ_ENABLE restore");
  endtask

  task automatic check_irq(input logic [2:0] expected);
    repeat (8) @(negedge pclk);
    read_expect(ADDRESS_IRQ_STATUS, {29'd0, expected}, "IRQ_STATUS");
    read_expect(ADDRESS_DONE_COUNT, done_expected & 'hFFFF, "DONE_COUNT");
    if (irq !== irq_expected(expected))
      fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, expected, irq_enable));
    if (is_apb_errors) irq_enable_sweep(expected);
    write_expect(ADDRESS_IRQ_STATUS, {29'd0, expected}, 0, "IRQ_STATUS clear");
    read_expect(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS after clear");
    if (irq !== 1'b0) fail("irq stays 1 after IRQ_STATUS was cleared");
  endtask

  // RESETS
  task automatic core_reset_sequence(input bit held, input int reference, input int trigger, input int offset);
    logic [31:0] status_before;
    logic [31:0] value;
    bit error;
    int waits;
    int total_waits;
    int polls;

    if (reference == AFTER_LOAD_BEAT) load_stall_beat = trigger - 1;
    apb_read(ADDRESS_IRQ_STATUS, status_before, "IRQ_STATUS before rst_n");
    read_expect(ADDRESS_DONE_COUNT, done_expected & 'hFFFF, "DONE_COUNT before rst_n");
    core_reset_done = 0;
    core_reset_held = held;
    core_reset_reference = reference;
    core_reset_offset = offset;
    core_reset_trigger = trigger;
    while (!core_reset_done) @(negedge pclk);

    write_expect(ADDRESS_COMMAND, 32'd0, 1, "COMMAND during rst_n");
    repeat (4) @(negedge pclk);
    read_expect(ADDRESS_STATUS, 32'h0000_0003, "STATUS during rst_n");
    write_expect(ADDRESS_CONST_ALPHA, 32'h33, 1, "CONST_ALPHA during rst_n");
    write_expect(ADDRESS_TABLE_WRITE, 32'h0001_2255, 1, "TABLE_WRITE during rst_n");
    read_expect(ADDRESS_IRQ_STATUS, status_before, "IRQ_STATUS during rst_n");
    read_expect(ADDRESS_IRQ_ENABLE, {29'd0, irq_enable}, "IRQ_ENABLE during rst_n");
    read_expect(ADDRESS_DONE_COUNT, done_expected & 'hFFFF, "DONE_COUNT during rst_n");
    if (irq !== irq_expected(status_before[2:0])) fail("irq changes during rst_n");
    repeat (20) @(negedge pclk);

    // Test mode ends once the core reset synchronizer has seen two clk edges with rst_n high.
    if (held) begin
      #1;
      rst_n = 1;
      #1;
      clk_hold = 0;
      repeat (3) @(posedge clk);
      #1;
      test_mode = 0;
    end else begin
      @(posedge clk);
      #1;
      rst_n = 1;
    end
    total_waits = 0;
    polls = 0;
    do begin
      apb_access(0, ADDRESS_STATUS, 32'd0, value, error, waits);
      if (error) fail("STATUS read after rst_n release gives PSLVERR");
      total_waits += waits;
      polls++;
      if (polls > 20) fail("CORE_RESET still reads 1 twenty reads after rst_n was released");
    end while (value[0]);
    if (total_waits == 0) fail("no APB wait states after rst_n was released");
    if (value !== STATUS_IDLE) fail($sformatf("STATUS after rst_n release reads %h, expected %h", value, STATUS_IDLE));
    read_expect(ADDRESS_IRQ_STATUS, status_before, "IRQ_STATUS after rst_n");
    read_expect(ADDRESS_DONE_COUNT, done_expected & 'hFFFF, "DONE_COUNT after rst_n");
    credits = 0;
  endtask

  task automatic apb_reset_sequence(input int reference, input int trigger, input int offset);
    logic [31:0] value;
    bit error;
    int waits;
    int running_pass;

    // presetn falls at a set phase of pclk, or at a set clock of clk
    if (reference == AFTER_LAST_SOURCE) begin
      do @(negedge clk); while (!reset_due(reference, trigger, offset, cycle + 1));
    end else begin
      if (reference == AFTER_LOAD_BEAT)
        while (load_pointer < trigger) @(negedge pclk);
      else
        while (source_pointer < trigger) @(negedge pclk);
      @(posedge pclk);
      #1;
    end
    presetn = 0;
    running_pass = seq_count + 1;
    done_expected = 0;
    irq_enable = 0;
    credits = 0;
    #1;
    if (irq !== 1'b0) fail("irq stays 1 after presetn");
    repeat (6) @(negedge pclk);
    if (prdata !== 32'd0 || irq !== 1'b0) fail("prdata or irq not 0 during presetn");

    // The access is set up at the first pclk edge after the rise and ends at edge 2 + waits.
    @(posedge pclk);
    #1;
    presetn = 1;
    apb_access(0, ADDRESS_ID, 32'd0, value, error, waits);
    if (waits == 0) fail("access in the first pclk cycle after presetn gets no wait states");
    if (2 + waits != PRESETN_ACCESS_CYCLES)
      fail($sformatf("access started at presetn release ends %0d pclk cycles after the rise, expected %0d",
                     2 + waits, PRESETN_ACCESS_CYCLES));
    if (error || value !== ID_VALUE)
      fail($sformatf("first access after presetn: ID reads %h with pslverr %b", value, error));
    read_expect(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS after presetn");
    read_expect(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after presetn");
    read_expect(ADDRESS_DONE_COUNT, 32'd0, "DONE_COUNT after presetn");
    read_expect(ADDRESS_STATUS, STATUS_IDLE, "STATUS after presetn");

    // The case checks IRQ_STATUS next, since the pass may raise an error after presetn.
    while (seq_count < running_pass) @(negedge pclk);
    repeat (10) @(negedge pclk);
    read_expect(ADDRESS_DONE_COUNT, 32'd0, "DONE_COUNT after the pass that ran through presetn");
  endtask

  // REGISTER CHECKS
  task automatic register_checks();
    read_expect(ADDRESS_ID, ID_VALUE, "ID");
    read_expect(ADDRESS_ID | 12'h003, ID_VALUE, "ID with paddr bits 1:0 set");
    read_expect(ADDRESS_STATUS, STATUS_IDLE, "STATUS when idle");
    read_expect(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
    read_expect(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    read_expect(ADDRESS_DONE_COUNT, 32'd0, "DONE_COUNT after reset");

    read_expect_error(12'h014, "unmapped read");
    read_expect_error(12'h0FC, "unmapped read");
    read_expect_error(12'h114, "unmapped read");
    read_expect_error(12'h200, "unmapped read");
    read_expect_error(12'hFFC, "unmapped read");
    write_expect(12'h014, 32'hFFFF_FFFF, 1, "unmapped write");
    write_expect(12'h800, 32'h0000_0005, 1, "unmapped write");

    write_expect(ADDRESS_ID, 32'h0, 1, "write to ID");
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 1, "write to STATUS");
    write_expect(ADDRESS_DONE_COUNT, 32'h1234, 1, "write to DONE_COUNT");
    read_expect(ADDRESS_ID, ID_VALUE, "ID after write");
    read_expect(ADDRESS_STATUS, STATUS_IDLE, "STATUS after write");
    read_expect(ADDRESS_DONE_COUNT, 32'd0, "DONE_COUNT after write");

    read_expect(ADDRESS_COMMAND, 32'd0, "read of COMMAND");
    read_expect(ADDRESS_CONST_ALPHA, 32'd0, "read of CONST_ALPHA");
    read_expect(ADDRESS_LUMA_WEIGHTS, 32'd0, "read of LUMA_WEIGHTS");
    read_expect(ADDRESS_BACKDROP_COLOR, 32'd0, "read of BACKDROP_COLOR");
    read_expect(ADDRESS_TABLE_WRITE, 32'd0, "read of TABLE_WRITE");

    write_expect(ADDRESS_IRQ_ENABLE, 32'h5, 0, "IRQ_ENABLE");
    read_expect(ADDRESS_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    write_expect(ADDRESS_IRQ_STATUS, 32'h7, 0, "IRQ_STATUS clear when clear");
    read_expect(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    if (irq !== 1'b0) fail("irq is 1 with IRQ_STATUS clear");
    write_expect(ADDRESS_IRQ_ENABLE, 32'h0, 0, "IRQ_ENABLE");
    read_expect(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
  endtask

  // CASE LINES
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    bit queued;
    queued = address == ADDRESS_COMMAND || address == ADDRESS_CONST_ALPHA || address == ADDRESS_LUMA_WEIGHTS
             || address == ADDRESS_BACKDROP_COLOR || address == ADDRESS_TABLE_WRITE;
    if (reject_next_write) begin
      write_expect(address, data, 1, "write to a full queue");
      reject_next_write = 0;
    end else if (queued) begin
      queue_write(address, data);
    end else begin
      write_expect(address, data, 0, "register write");
    end
  endtask

  task automatic expect_full();
    logic [31:0] status;
    read_status(status, "full queue");
    if (!status[2] || int'(status[8:4]) != QUEUE_ENTRIES)
      fail($sformatf("STATUS reads %h with %0d entries queued, expected QUEUE_FULL", status, QUEUE_ENTRIES));
    reject_next_write = 1;
  endtask

  task automatic run_lines();
    logic [15:0] address;
    logic [31:0] data;
    for (int i = 0; i < apb_total; i++) begin
      {address, data} = apb_lines[i];
      case (address)
        MARKER_WAIT_PASSES: wait_passes(data);
        MARKER_CHECK_IRQ: check_irq(data[2:0]);
        MARKER_RESET:
          case (int'(data[31:28]))
            RESET_CORE, RESET_CORE_HELD:
              core_reset_sequence(data[31:28] == RESET_CORE_HELD, int'(data[27:24]), int'(data[15:0]), int'(data[23:16]));
            RESET_APB: apb_reset_sequence(int'(data[27:24]), int'(data[15:0]), int'(data[23:16]));
            default: fail($sformatf("case line %0d: unknown reset kind %0d", i, data[31:28]));
          endcase
        MARKER_HOLD_WRITEBACK: writeback_hold = data[0];
        MARKER_WAIT_EMPTY: wait_queue_empty();
        MARKER_EXPECT_FULL: expect_full();
        MARKER_WAIT_BEAT:
          if (data[31:28] == 1)
            while (load_pointer < int'(data[15:0])) @(negedge pclk);
          else
            while (source_pointer < int'(data[15:0])) @(negedge pclk);
        MARKER_BAD_LAST:
          if (bad_load_count == BAD_LAST_DEPTH || bad_source_count == BAD_LAST_DEPTH)
            fail("too many inverted last flags in one case");
          else if (data[31:28] == 1) begin
            bad_load[bad_load_count] = int'(data[15:0]);
            bad_load_count++;
          end else begin
            bad_source[bad_source_count] = int'(data[15:0]);
            bad_source_count++;
          end
        default: begin
          if (address > 16'h0FFF) fail($sformatf("case line %0d: unknown marker %h", i, address));
          register_write(address[11:0], data);
        end
      endcase
    end
  endtask

  // FILES
  task automatic read_case(input string kind, output string path);
    int fd;
    path = {"tests/cases/", test_name, ".", kind, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    $fclose(fd);
  endtask

  task automatic load_case();
    string path;
    read_case("meta", path);
    $readmemh(path, meta);
    apb_total = meta[0];
    pulse_total = meta[1];
    error_total = meta[2];
    load_total = meta[3];
    source_total = meta[4];
    writeback_total = meta[5];
    pass_count = meta[6];
    if (apb_total > APB_DEPTH || load_total > LOAD_DEPTH || source_total > SOURCE_DEPTH
        || writeback_total > WRITEBACK_DEPTH || pass_count + 7 > META_DEPTH)
      fail($sformatf("case %s is larger than the bench's arrays", test_name));
    if (load_total % LOAD_BEATS != 0 || source_total % SOURCE_BEATS != 0 || writeback_total % LOAD_BEATS != 0)
      fail($sformatf("case %s holds partial passes", test_name));
    read_case("apb", path);
    $readmemh(path, apb_lines);
    read_case("load", path);
    $readmemh(path, load_beats);
    read_case("src", path);
    $readmemh(path, source_beats);
    read_case("wb", path);
    $readmemh(path, writeback_beats);
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    bit error;
    int waits;
    int polls;

    cycle = 0;
    failed = 0;
    reset_checks_armed = 0;
    streams_on = 0;
    reset_low_seen = 0;
    idle_clocks = 0;
    load_pointer = 0;
    source_pointer = 0;
    writeback_pointer = 0;
    load_gap_beat = -1;
    load_gap_left = 0;
    source_gap_beat = -1;
    source_gap_left = 0;
    writeback_gap_beat = -1;
    writeback_gap_left = 0;
    writeback_hold = 0;
    bad_load_count = 0;
    bad_source_count = 0;
    pass_index = 0;
    seq_count = 0;
    done_expected = 0;
    pass_load = 0;
    pass_source = 0;
    source_pass_full = 0;
    pass_writeback = 0;
    last_source_clock = 0;
    last_writeback_clock = 0;
    content_count = 0;
    latency_min = 0;
    latency_max = 0;
    loads_started = 0;
    writebacks_done = 0;
    tile_max = 0;
    load_commands = 0;
    content_commands = 0;
    writeback_commands = 0;
    load_passes = 0;
    content_passes = 0;
    writeback_passes = 0;
    core_reset_trigger = -1;
    core_reset_reference = AFTER_SOURCE_BEAT;
    core_reset_offset = 0;
    core_reset_done = 0;
    core_reset_held = 0;
    core_reset_wait = 0;
    clk_hold = 0;
    load_stall_beat = -1;
    credits = 0;
    reject_next_write = 0;
    irq_enable = 0;

    rst_n = 1;
    presetn = 1;
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
    ld_valid = 0;
    ld_last = 0;
    ld_data = 0;
    src_valid = 0;
    src_last = 0;
    src_data = 0;
    wb_ready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    is_workload = test_name == "workload";
    is_gaps = test_name == "gaps";
    is_stalls = test_name == "stalls";
    is_apb_errors = test_name == "apb_errors";
    if (!(is_workload || is_gaps || is_stalls || is_apb_errors || test_name == "nested" || test_name == "modes"
          || test_name == "nonisolated" || test_name == "maskedge" || test_name == "core_reset"
          || test_name == "apb_reset"))
      fail($sformatf("unknown run %s", test_name));
    load_case();

    // Both resets fall only after the clocks have run, so that the reset synchronizers see a real
    // falling edge. Held low from time zero, a synchronizer that starts at 0 gives no edge, and a
    // flip-flop on a clock gated off during reset would keep its initial value.
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 0;
    presetn = 0;
    repeat (12) @(posedge pclk);
    reset_checks_armed = 1;
    @(negedge clk);
    rst_n = 1;
    streams_on = 1;
    @(posedge pclk);
    #1;
    presetn = 1;
    polls = 0;
    do begin
      apb_access(0, ADDRESS_STATUS, 32'd0, value, error, waits);
      polls++;
      if (error || polls > 20) fail($sformatf("STATUS after reset reads %h with pslverr %b", value, error));
    end while (value[0]);
    if (value !== STATUS_IDLE) fail($sformatf("STATUS after reset reads %h, expected %h", value, STATUS_IDLE));

    if (is_apb_errors) register_checks();
    run_lines();

    repeat (20) @(negedge pclk);
    if (seq_count != pulse_total)
      fail($sformatf("%0d seq_done pulses, expected %0d", seq_count, pulse_total));
    if (pass_index != pass_count)
      fail($sformatf("%0d of %0d passes accounted for", pass_index, pass_count));
    if (load_pointer != load_total || source_pointer != source_total || writeback_pointer != writeback_total)
      fail($sformatf("streams stopped at load %0d/%0d, source %0d/%0d, writeback %0d/%0d", load_pointer, load_total,
                     source_pointer, source_total, writeback_pointer, writeback_total));
    if (content_count > 0 && latency_min != latency_max)
      fail($sformatf("source latency differs between CONTENT passes: %0d to %0d clocks", latency_min, latency_max));

    $display("run %s: %0d passes, %0d command errors, %0d load, %0d source and %0d writeback beats",
             test_name, seq_count, error_total, load_pointer, source_pointer, writeback_pointer);
    if (is_workload) $display("FIGURE tile_cycles %0d", tile_max);
    if (is_workload || is_gaps) $display("FIGURE latency_cycles %0d", latency_max);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
