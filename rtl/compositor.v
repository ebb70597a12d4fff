// Top level of the soft-mask compositor, with four color planes around the sequencer and the alpha and mask units.
module compositor (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    output wire         irq,
    input  wire         ld_valid,
    output wire         ld_ready,
    input  wire         ld_last,
    input  wire [255:0] ld_data,
    input  wire         src_valid,
    output wire         src_ready,
    input  wire         src_last,
    input  wire [159:0] src_data,
    output wire         wb_valid,
    input  wire         wb_ready,
    output wire         wb_last,
    output wire [255:0] wb_data,
    output wire         seq_done,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [10:0]  scan_in,
    output wire [10:0]  scan_out
);

    // RESETS
    wire core_rst_n;
    wire apb_rst_n;

    // The core reset is also asserted in step with clk, so that no SRAM input changes between clock
    // edges when rst_n falls. A write registered at a macro port therefore completes or never starts.
    reset_sync #(
        .SYNC_ASSERT (1)
    ) u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_n)
    );

    reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .reset_in_n  (presetn),
        .test_mode   (test_mode),
        .reset_out_n (apb_rst_n)
    );

    // The flow stitches the top's own chains.
    assign scan_out[10:8] = 3'b000;

    // HOST INTERFACE
    wire        q_valid;
    wire [2:0]  q_index;
    wire [31:0] q_data;
    wire        q_pop;
    wire        event_cmd_error;
    wire        event_stream_error;
    wire        pass_active;

    host_interface u_host_interface (
        .pclk               (pclk),
        .apb_rst_n          (apb_rst_n),
        .rst_n_pin          (rst_n),
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .presetn_pin        (presetn),
        .scan_en            (scan_en),
        .paddr              (paddr),
        .psel               (psel),
        .penable            (penable),
        .pwrite             (pwrite),
        .pwdata             (pwdata),
        .prdata             (prdata),
        .pready             (pready),
        .pslverr            (pslverr),
        .irq                (irq),
        .q_valid            (q_valid),
        .q_index            (q_index),
        .q_data             (q_data),
        .q_pop              (q_pop),
        .event_done         (seq_done),
        .event_cmd_error    (event_cmd_error),
        .event_stream_error (event_stream_error),
        .pass_active        (pass_active),
        .apb_reset_seen     ()
    );

    // SEQUENCER
    wire        table_write;
    wire        load_last;
    wire        source_last;
    wire        beat_last;
    wire        mask_last;
    wire        writeback_last;
    wire        load_stream_error;
    wire        source_stream_error;
    wire        run_load;
    wire        run_group_begin;
    wire        run_content;
    wire        run_group_end;
    wire        run_mask;
    wire        run_writeback;
    wire [1:0]  pass_level;
    wire [1:0]  pass_form;
    wire        pass_isolated;
    wire        pass_mask_enable;
    wire        pass_mask_level;
    wire [3:0]  pass_mode;
    wire [7:0]  pass_const_alpha;
    wire [31:0] pass_weights;
    wire [31:0] pass_fill;
    wire        pass_finish;

    sequencer u_sequencer (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .q_valid             (q_valid),
        .q_index             (q_index),
        .q_data              (q_data),
        .q_pop               (q_pop),
        .table_write         (table_write),
        .load_last           (load_last),
        .source_last         (source_last),
        .beat_last           (beat_last),
        .mask_last           (mask_last),
        .writeback_last      (writeback_last),
        .load_stream_error   (load_stream_error),
        .source_stream_error (source_stream_error),
        .run_load            (run_load),
        .run_group_begin     (run_group_begin),
        .run_content         (run_content),
        .run_group_end       (run_group_end),
        .run_mask            (run_mask),
        .run_writeback       (run_writeback),
        .pass_level          (pass_level),
        .pass_form           (pass_form),
        .pass_isolated       (pass_isolated),
        .pass_mask_enable    (pass_mask_enable),
        .pass_mask_level     (pass_mask_level),
        .pass_mode           (pass_mode),
        .pass_const_alpha    (pass_const_alpha),
        .pass_weights        (pass_weights),
        .pass_fill           (pass_fill),
        .pass_finish         (pass_finish),
        .seq_done            (seq_done),
        .pass_active         (pass_active),
        .event_cmd_error     (event_cmd_error),
        .event_stream_error  (event_stream_error)
    );

    // SOURCE PORT
    wire         source_take;
    wire         source_take_odd;
    wire         source_beat_valid;
    wire [8:0]   source_beat_index;
    wire [159:0] source_beat;
    wire         operands_ready;

    source_port u_source_port (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .src_valid      (src_valid),
        .src_ready      (src_ready),
        .src_last       (src_last),
        .src_data       (src_data),
        .run_content    (run_content),
        .pass_finish    (pass_finish),
        .operands_ready (operands_ready),
        .take           (source_take),
        .take_odd       (source_take_odd),
        .take_last      (source_last),
        .beat_valid     (source_beat_valid),
        .beat_index     (source_beat_index),
        .beat_data      (source_beat),
        .stream_error   (source_stream_error)
    );

    // TILE LOADER
    wire         load_write_valid;
    wire [7:0]   load_write_group;
    wire [255:0] load_beat;
    wire         load_alpha_valid;
    wire [8:0]   load_alpha_row;
    wire [63:0]  load_alpha_0;
    wire [63:0]  load_alpha_1;

    tile_loader u_tile_loader (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .ld_valid     (ld_valid),
        .ld_ready     (ld_ready),
        .ld_last      (ld_last),
        .ld_data      (ld_data),
        .run_load     (run_load),
        .pass_finish  (pass_finish),
        .color_valid  (load_write_valid),
        .color_group  (load_write_group),
        .beat_data    (load_beat),
        .alpha_valid  (load_alpha_valid),
        .alpha_row    (load_alpha_row),
        .alpha_data_0 (load_alpha_0),
        .alpha_data_1 (load_alpha_1),
        .take_last    (load_last),
        .stream_error (load_stream_error)
    );

    // PLANE WORDS OF THE STREAMS
    wire [63:0] load_word [0:3];
    wire [31:0] source_word [0:3];

    genvar p;
    genvar i;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_colorant
            for (i = 0; i < 8; i = i + 1) begin : g_load_pixel
                assign load_word[p][8*i +: 8] = load_beat[32*i + 8*p +: 8];
            end
            for (i = 0; i < 4; i = i + 1) begin : g_source_pixel
                assign source_word[p][8*i +: 8] = source_beat[40*i + 8*p +: 8];
            end
        end
    endgenerate

    // WRITEBACK
    wire        writeback_read_valid;
    wire [7:0]  writeback_read_group;
    wire        writeback_alpha_valid;
    wire [7:0]  writeback_alpha_group;
    wire [63:0] cyan_word;
    wire [63:0] magenta_word;
    wire [63:0] yellow_word;
    wire [63:0] black_word;
    wire [63:0] alpha_capture;

    writeback u_writeback (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .run_writeback (run_writeback),
        .pass_finish   (pass_finish),
        .read_valid    (writeback_read_valid),
        .read_group    (writeback_read_group),
        .alpha_valid   (writeback_alpha_valid),
        .alpha_group   (writeback_alpha_group),
        .cyan_word     (cyan_word),
        .magenta_word  (magenta_word),
        .yellow_word   (yellow_word),
        .black_word    (black_word),
        .alpha_word    (alpha_capture),
        .wb_ready      (wb_ready),
        .wb_valid      (wb_valid),
        .wb_last       (wb_last),
        .wb_data       (wb_data),
        .take_last     (writeback_last)
    );

    // SLOT SCHEDULER
    wire        link_cmd_valid;
    wire [1:0]  link_cmd_op;
    wire [1:0]  link_cmd_level;
    wire [7:0]  link_cmd_group;
    wire        link_cmd_whole;
    wire        link_bt_valid;
    wire [1:0]  link_bt_src;
    wire        link_bt_use_b;
    wire        link_bt_half;
    wire [1:0]  link_bt_level;
    wire [7:0]  link_bt_group;
    wire        alpha_read_a_valid;
    wire        alpha_read_a_bank;
    wire [8:0]  alpha_read_a_row;
    wire        alpha_read_b_valid;
    wire        alpha_read_b_bank;
    wire [8:0]  alpha_read_b_row;
    wire        alpha_pop_a;
    wire        alpha_pop_b;
    wire        mask_read_valid;
    wire [8:0]  mask_read_row;
    wire        mask_pop;

    slot_scheduler u_slot_scheduler (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .run_group_begin       (run_group_begin),
        .run_content           (run_content),
        .run_group_end         (run_group_end),
        .run_mask              (run_mask),
        .pass_level            (pass_level),
        .pass_form             (pass_form),
        .pass_mask_enable      (pass_mask_enable),
        .pass_mask_level       (pass_mask_level),
        .pass_finish           (pass_finish),
        .source_take           (source_take),
        .source_take_odd       (source_take_odd),
        .source_beat_valid     (source_beat_valid),
        .source_beat_index     (source_beat_index),
        .operands_ready        (operands_ready),
        .load_write_valid      (load_write_valid),
        .load_write_group      (load_write_group),
        .writeback_read_valid  (writeback_read_valid),
        .writeback_read_group  (writeback_read_group),
        .writeback_alpha_valid (writeback_alpha_valid),
        .writeback_alpha_group (writeback_alpha_group),
        .link_cmd_valid        (link_cmd_valid),
        .link_cmd_op           (link_cmd_op),
        .link_cmd_level        (link_cmd_level),
        .link_cmd_group        (link_cmd_group),
        .link_cmd_whole        (link_cmd_whole),
        .link_bt_valid         (link_bt_valid),
        .link_bt_src           (link_bt_src),
        .link_bt_use_b         (link_bt_use_b),
        .link_bt_half          (link_bt_half),
        .link_bt_level         (link_bt_level),
        .link_bt_group         (link_bt_group),
        .alpha_read_a_valid    (alpha_read_a_valid),
        .alpha_read_a_bank     (alpha_read_a_bank),
        .alpha_read_a_row      (alpha_read_a_row),
        .alpha_read_b_valid    (alpha_read_b_valid),
        .alpha_read_b_bank     (alpha_read_b_bank),
        .alpha_read_b_row      (alpha_read_b_row),
        .alpha_pop_a           (alpha_pop_a),
        .alpha_pop_b           (alpha_pop_b),
        .mask_read_valid       (mask_read_valid),
        .mask_read_row         (mask_read_row),
        .mask_pop              (mask_pop),
        .beat_last             (beat_last),
        .mask_last             (mask_last)
    );

    // ALPHA UNIT
    wire        alpha_b_valid;
    wire [31:0] alpha_b;
    wire        mix_valid;
    wire [31:0] mix_weight;
    wire        alpha_write_valid;
    wire        alpha_write_bank;
    wire [8:0]  alpha_write_row;
    wire [63:0] alpha_write_data;
    wire [1:0]  alpha_write_halves;
    wire [63:0] alpha_head_a;
    wire [63:0] alpha_head_b;
    wire [63:0] mask_head;

    alpha_unit u_alpha_unit (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .run_group_begin  (run_group_begin),
        .run_content      (run_content),
        .run_group_end    (run_group_end),
        .pass_form        (pass_form),
        .pass_isolated    (pass_isolated),
        .pass_mask_enable (pass_mask_enable),
        .pass_const_alpha (pass_const_alpha),
        .pass_finish      (pass_finish),
        .beat_valid       (link_bt_valid),
        .beat_half        (link_bt_half),
        .write_level      (link_bt_level),
        .source_beat      (source_beat),
        .head_a           (alpha_head_a),
        .head_b           (alpha_head_b),
        .head_mask        (mask_head),
        .alpha_b_valid    (alpha_b_valid),
        .alpha_b          (alpha_b),
        .mix_valid        (mix_valid),
        .mix_weight       (mix_weight),
        .write_valid      (alpha_write_valid),
        .write_bank       (alpha_write_bank),
        .write_row        (alpha_write_row),
        .write_data       (alpha_write_data),
        .write_halves     (alpha_write_halves)
    );

    // ALPHA STORE
    alpha_store u_alpha_store (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .run_writeback     (run_writeback),
        .read_a_valid      (alpha_read_a_valid),
        .read_a_bank       (alpha_read_a_bank),
        .read_a_row        (alpha_read_a_row),
        .read_b_valid      (alpha_read_b_valid),
        .read_b_bank       (alpha_read_b_bank),
        .read_b_row        (alpha_read_b_row),
        .beat_write_valid  (alpha_write_valid),
        .beat_write_bank   (alpha_write_bank),
        .beat_write_row    (alpha_write_row),
        .beat_write_data   (alpha_write_data),
        .beat_write_halves (alpha_write_halves),
        .load_write_valid  (load_alpha_valid),
        .load_write_row    (load_alpha_row),
        .load_write_data_0 (load_alpha_0),
        .load_write_data_1 (load_alpha_1),
        .pop_a             (alpha_pop_a),
        .pop_b             (alpha_pop_b),
        .head_a            (alpha_head_a),
        .head_b            (alpha_head_b),
        .capture_a         (alpha_capture)
    );

    // MASK STORE AND LUMINOSITY
    wire        capture_valid;
    wire        mask_write_valid;
    wire [8:0]  mask_write_row;
    wire [63:0] mask_write_data;

    luminosity_unit u_luminosity_unit (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .run_mask        (run_mask),
        .pass_mask_level (pass_mask_level),
        .pass_weights    (pass_weights),
        .pass_finish     (pass_finish),
        .capture_valid   (capture_valid),
        .cyan_word       (cyan_word[31:0]),
        .magenta_word    (magenta_word[31:0]),
        .yellow_word     (yellow_word[31:0]),
        .black_word      (black_word[31:0]),
        .table_write     (table_write),
        .table_entry     (q_data[16:0]),
        .write_valid     (mask_write_valid),
        .write_row       (mask_write_row),
        .write_data      (mask_write_data)
    );

    mask_store u_mask_store (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .read_valid  (mask_read_valid),
        .read_row    (mask_read_row),
        .write_valid (mask_write_valid),
        .write_row   (mask_write_row),
        .write_data  (mask_write_data),
        .pop         (mask_pop),
        .head        (mask_head)
    );

    // PLANE LINKS
    wire        c_cmd_valid;
    wire [1:0]  c_cmd_op;
    wire [1:0]  c_cmd_level;
    wire [7:0]  c_cmd_group;
    wire [3:0]  c_cmd_mode;
    wire [7:0]  c_cmd_fill;
    wire        c_cmd_whole;
    wire        c_bt_valid;
    wire [1:0]  c_bt_src;
    wire        c_bt_use_b;
    wire        c_bt_half;
    wire [1:0]  c_bt_level;
    wire [7:0]  c_bt_group;
    wire [63:0] c_sd_data;
    wire        c_wt_alpha_b_valid;
    wire [31:0] c_wt_alpha_b;
    wire        c_wt_mix_valid;
    wire [31:0] c_wt_mix;
    wire        c_rd_valid;
    wire [63:0] c_rd_data;

    wire        m_cmd_valid;
    wire [1:0]  m_cmd_op;
    wire [1:0]  m_cmd_level;
    wire [7:0]  m_cmd_group;
    wire [3:0]  m_cmd_mode;
    wire [7:0]  m_cmd_fill;
    wire        m_cmd_whole;
    wire        m_bt_valid;
    wire [1:0]  m_bt_src;
    wire        m_bt_use_b;
    wire        m_bt_half;
    wire [1:0]  m_bt_level;
    wire [7:0]  m_bt_group;
    wire [63:0] m_sd_data;
    wire        m_wt_alpha_b_valid;
    wire [31:0] m_wt_alpha_b;
    wire        m_wt_mix_valid;
    wire [31:0] m_wt_mix;
    wire        m_rd_valid;
    wire [63:0] m_rd_data;

    wire        y_cmd_valid;
    wire [1:0]  y_cmd_op;
    wire [1:0]  y_cmd_level;
    wire [7:0]  y_cmd_group;
    wire [3:0]  y_cmd_mode;
    wire [7:0]  y_cmd_fill;
    wire        y_cmd_whole;
    wire        y_bt_valid;
    wire [1:0]  y_bt_src;
    wire        y_bt_use_b;
    wire        y_bt_half;
    wire [1:0]  y_bt_level;
    wire [7:0]  y_bt_group;
    wire [63:0] y_sd_data;
    wire        y_wt_alpha_b_valid;
    wire [31:0] y_wt_alpha_b;
    wire        y_wt_mix_valid;
    wire [31:0] y_wt_mix;
    wire        y_rd_valid;
    wire [63:0] y_rd_data;

    wire        k_cmd_valid;
    wire [1:0]  k_cmd_op;
    wire [1:0]  k_cmd_level;
    wire [7:0]  k_cmd_group;
    wire [3:0]  k_cmd_mode;
    wire [7:0]  k_cmd_fill;
    wire        k_cmd_whole;
    wire        k_bt_valid;
    wire [1:0]  k_bt_src;
    wire        k_bt_use_b;
    wire        k_bt_half;
    wire [1:0]  k_bt_level;
    wire [7:0]  k_bt_group;
    wire [63:0] k_sd_data;
    wire        k_wt_alpha_b_valid;
    wire [31:0] k_wt_alpha_b;
    wire        k_wt_mix_valid;
    wire [31:0] k_wt_mix;
    wire        k_rd_valid;
    wire [63:0] k_rd_data;

    // CYAN PLANE
    plane_link u_link_c (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .link_cmd_valid     (link_cmd_valid),
        .link_cmd_op        (link_cmd_op),
        .link_cmd_level     (link_cmd_level),
        .link_cmd_group     (link_cmd_group),
        .link_cmd_mode      (pass_mode),
        .link_cmd_fill      (pass_fill[7:0]),
        .link_cmd_whole     (link_cmd_whole),
        .link_bt_valid      (link_bt_valid),
        .link_bt_src        (link_bt_src),
        .link_bt_use_b      (link_bt_use_b),
        .link_bt_half       (link_bt_half),
        .link_bt_level      (link_bt_level),
        .link_bt_group      (link_bt_group),
        .load_select        (run_load),
        .load_word          (load_word[0]),
        .source_word        (source_word[0]),
        .link_alpha_b_valid (alpha_b_valid),
        .link_alpha_b       (alpha_b),
        .link_mix_valid     (mix_valid),
        .link_mix           (mix_weight),
        .cmd_valid          (c_cmd_valid),
        .cmd_op             (c_cmd_op),
        .cmd_level          (c_cmd_level),
        .cmd_group          (c_cmd_group),
        .cmd_mode           (c_cmd_mode),
        .cmd_fill           (c_cmd_fill),
        .cmd_whole          (c_cmd_whole),
        .bt_valid           (c_bt_valid),
        .bt_src             (c_bt_src),
        .bt_use_b           (c_bt_use_b),
        .bt_half            (c_bt_half),
        .bt_level           (c_bt_level),
        .bt_group           (c_bt_group),
        .sd_data            (c_sd_data),
        .wt_alpha_b_valid   (c_wt_alpha_b_valid),
        .wt_alpha_b         (c_wt_alpha_b),
        .wt_mix_valid       (c_wt_mix_valid),
        .wt_mix             (c_wt_mix),
        .rd_valid           (c_rd_valid),
        .rd_data            (c_rd_data),
        .capture_valid      (capture_valid),
        .capture            (cyan_word)
    );

    plane u_plane_c (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[1:0]),
        .scan_out         (scan_out[1:0]),
        .cmd_valid        (c_cmd_valid),
        .cmd_op           (c_cmd_op),
        .cmd_level        (c_cmd_level),
        .cmd_group        (c_cmd_group),
        .cmd_mode         (c_cmd_mode),
        .cmd_fill         (c_cmd_fill),
        .cmd_whole        (c_cmd_whole),
        .bt_valid         (c_bt_valid),
        .bt_src           (c_bt_src),
        .bt_use_b         (c_bt_use_b),
        .bt_half          (c_bt_half),
        .bt_level         (c_bt_level),
        .bt_group         (c_bt_group),
        .sd_data          (c_sd_data),
        .wt_alpha_b_valid (c_wt_alpha_b_valid),
        .wt_alpha_b       (c_wt_alpha_b),
        .wt_mix_valid     (c_wt_mix_valid),
        .wt_mix           (c_wt_mix),
        .rd_valid         (c_rd_valid),
        .rd_data          (c_rd_data)
    );

    // MAGENTA PLANE
    plane_link u_link_m (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .link_cmd_valid     (link_cmd_valid),
        .link_cmd_op        (link_cmd_op),
        .link_cmd_level     (link_cmd_level),
        .link_cmd_group     (link_cmd_group),
        .link_cmd_mode      (pass_mode),
        .link_cmd_fill      (pass_fill[15:8]),
        .link_cmd_whole     (link_cmd_whole),
        .link_bt_valid      (link_bt_valid),
        .link_bt_src        (link_bt_src),
        .link_bt_use_b      (link_bt_use_b),
        .link_bt_half       (link_bt_half),
        .link_bt_level      (link_bt_level),
        .link_bt_group      (link_bt_group),
        .load_select        (run_load),
        .load_word          (load_word[1]),
        .source_word        (source_word[1]),
        .link_alpha_b_valid (alpha_b_valid),
        .link_alpha_b       (alpha_b),
        .link_mix_valid     (mix_valid),
        .link_mix           (mix_weight),
        .cmd_valid          (m_cmd_valid),
        .cmd_op             (m_cmd_op),
        .cmd_level          (m_cmd_level),
        .cmd_group          (m_cmd_group),
        .cmd_mode           (m_cmd_mode),
        .cmd_fill           (m_cmd_fill),
        .cmd_whole          (m_cmd_whole),
        .bt_valid           (m_bt_valid),
        .bt_src             (m_bt_src),
        .bt_use_b           (m_bt_use_b),
        .bt_half            (m_bt_half),
        .bt_level           (m_bt_level),
        .bt_group           (m_bt_group),
        .sd_data            (m_sd_data),
        .wt_alpha_b_valid   (m_wt_alpha_b_valid),
        .wt_alpha_b         (m_wt_alpha_b),
        .wt_mix_valid       (m_wt_mix_valid),
        .wt_mix             (m_wt_mix),
        .rd_valid           (m_rd_valid),
        .rd_data            (m_rd_data),
        .capture_valid      (),
        .capture            (magenta_word)
    );

    plane u_plane_m (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:2]),
        .scan_out         (scan_out[3:2]),
        .cmd_valid        (m_cmd_valid),
        .cmd_op           (m_cmd_op),
        .cmd_level        (m_cmd_level),
        .cmd_group        (m_cmd_group),
        .cmd_mode         (m_cmd_mode),
        .cmd_fill         (m_cmd_fill),
        .cmd_whole        (m_cmd_whole),
        .bt_valid         (m_bt_valid),
        .bt_src           (m_bt_src),
        .bt_use_b         (m_bt_use_b),
        .bt_half          (m_bt_half),
        .bt_level         (m_bt_level),
        .bt_group         (m_bt_group),
        .sd_data          (m_sd_data),
        .wt_alpha_b_valid (m_wt_alpha_b_valid),
        .wt_alpha_b       (m_wt_alpha_b),
        .wt_mix_valid     (m_wt_mix_valid),
        .wt_mix           (m_wt_mix),
        .rd_valid         (m_rd_valid),
        .rd_data          (m_rd_data)
    );

    // YELLOW PLANE
    plane_link u_link_y (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .link_cmd_valid     (link_cmd_valid),
        .link_cmd_op        (link_cmd_op),
        .link_cmd_level     (link_cmd_level),
        .link_cmd_group     (link_cmd_group),
        .link_cmd_mode      (pass_mode),
        .link_cmd_fill      (pass_fill[23:16]),
        .link_cmd_whole     (link_cmd_whole),
        .link_bt_valid      (link_bt_valid),
        .link_bt_src        (link_bt_src),
        .link_bt_use_b      (link_bt_use_b),
        .link_bt_half       (link_bt_half),
        .link_bt_level      (link_bt_level),
        .link_bt_group      (link_bt_group),
        .load_select        (run_load),
        .load_word          (load_word[2]),
        .source_word        (source_word[2]),
        .link_alpha_b_valid (alpha_b_valid),
        .link_alpha_b       (alpha_b),
        .link_mix_valid     (mix_valid),
        .link_mix           (mix_weight),
        .cmd_valid          (y_cmd_valid),
        .cmd_op             (y_cmd_op),
        .cmd_level          (y_cmd_level),
        .cmd_group          (y_cmd_group),
        .cmd_mode           (y_cmd_mode),
        .cmd_fill           (y_cmd_fill),
        .cmd_whole          (y_cmd_whole),
        .bt_valid           (y_bt_valid),
        .bt_src             (y_bt_src),
        .bt_use_b           (y_bt_use_b),
        .bt_half            (y_bt_half),
        .bt_level           (y_bt_level),
        .bt_group           (y_bt_group),
        .sd_data            (y_sd_data),
        .wt_alpha_b_valid   (y_wt_alpha_b_valid),
        .wt_alpha_b         (y_wt_alpha_b),
        .wt_mix_valid       (y_wt_mix_valid),
        .wt_mix             (y_wt_mix),
        .rd_valid           (y_rd_valid),
        .rd_data            (y_rd_data),
        .capture_valid      (),
        .capture            (yellow_word)
    );

    plane u_plane_y (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[5:4]),
        .scan_out         (scan_out[5:4]),
        .cmd_valid        (y_cmd_valid),
        .cmd_op           (y_cmd_op),
        .cmd_level        (y_cmd_level),
        .cmd_group        (y_cmd_group),
        .cmd_mode         (y_cmd_mode),
        .cmd_fill         (y_cmd_fill),
        .cmd_whole        (y_cmd_whole),
        .bt_valid         (y_bt_valid),
        .bt_src           (y_bt_src),
        .bt_use_b         (y_bt_use_b),
        .bt_half          (y_bt_half),
        .bt_level         (y_bt_level),
        .bt_group         (y_bt_group),
        .sd_data          (y_sd_data),
        .wt_alpha_b_valid (y_wt_alpha_b_valid),
        .wt_alpha_b       (y_wt_alpha_b),
        .wt_mix_valid     (y_wt_mix_valid),
        .wt_mix           (y_wt_mix),
        .rd_valid         (y_rd_valid),
        .rd_data          (y_rd_data)
    );

    // BLACK PLANE
    plane_link u_link_k (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .link_cmd_valid     (link_cmd_valid),
        .link_cmd_op        (link_cmd_op),
        .link_cmd_level     (link_cmd_level),
        .link_cmd_group     (link_cmd_group),
        .link_cmd_mode      (pass_mode),
        .link_cmd_fill      (pass_fill[31:24]),
        .link_cmd_whole     (link_cmd_whole),
        .link_bt_valid      (link_bt_valid),
        .link_bt_src        (link_bt_src),
        .link_bt_use_b      (link_bt_use_b),
        .link_bt_half       (link_bt_half),
        .link_bt_level      (link_bt_level),
        .link_bt_group      (link_bt_group),
        .load_select        (run_load),
        .load_word          (load_word[3]),
        .source_word        (source_word[3]),
        .link_alpha_b_valid (alpha_b_valid),
        .link_alpha_b       (alpha_b),
        .link_mix_valid     (mix_valid),
        .link_mix           (mix_weight),
        .cmd_valid          (k_cmd_valid),
        .cmd_op             (k_cmd_op),
        .cmd_level          (k_cmd_level),
        .cmd_group          (k_cmd_group),
        .cmd_mode           (k_cmd_mode),
        .cmd_fill           (k_cmd_fill),
        .cmd_whole          (k_cmd_whole),
        .bt_valid           (k_bt_valid),
        .bt_src             (k_bt_src),
        .bt_use_b           (k_bt_use_b),
        .bt_half            (k_bt_half),
        .bt_level           (k_bt_level),
        .bt_group           (k_bt_group),
        .sd_data            (k_sd_data),
        .wt_alpha_b_valid   (k_wt_alpha_b_valid),
        .wt_alpha_b         (k_wt_alpha_b),
        .wt_mix_valid       (k_wt_mix_valid),
        .wt_mix             (k_wt_mix),
        .rd_valid           (k_rd_valid),
        .rd_data            (k_rd_data),
        .capture_valid      (),
        .capture            (black_word)
    );

    plane u_plane_k (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:6]),
        .scan_out         (scan_out[7:6]),
        .cmd_valid        (k_cmd_valid),
        .cmd_op           (k_cmd_op),
        .cmd_level        (k_cmd_level),
        .cmd_group        (k_cmd_group),
        .cmd_mode         (k_cmd_mode),
        .cmd_fill         (k_cmd_fill),
        .cmd_whole        (k_cmd_whole),
        .bt_valid         (k_bt_valid),
        .bt_src           (k_bt_src),
        .bt_use_b         (k_bt_use_b),
        .bt_half          (k_bt_half),
        .bt_level         (k_bt_level),
        .bt_group         (k_bt_group),
        .sd_data          (k_sd_data),
        .wt_alpha_b_valid (k_wt_alpha_b_valid),
        .wt_alpha_b       (k_wt_alpha_b),
        .wt_mix_valid     (k_wt_mix_valid),
        .wt_mix           (k_wt_mix),
        .rd_valid         (k_rd_valid),
        .rd_data          (k_rd_data)
    );

endmodule
