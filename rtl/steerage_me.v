// Steerage-ME top level
module steerage_me #(
    parameter ROW_WIDTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ctl_rst_n,
    input  wire         ctl_clk_en,

    // window fill
    input  wire         win_valid,
    output wire         win_ready,
    input  wire [255:0] win_data,
    input  wire [1:0]   win_kind,
    input  wire         win_pic_first,
    input  wire [1:0]   win_pic_id,

    // current macroblock
    input  wire         cur_valid,
    output wire         cur_ready,
    input  wire [127:0] cur_data,
    input  wire         cur_pic_first,
    input  wire [1:0]   cur_pic_id,

    // integer vectors
    input  wire         ivec_valid,
    output wire         ivec_ready,
    input  wire [63:0]  ivec_data,
    input  wire         ivec_pic_first,
    input  wire [1:0]   ivec_pic_id,

    // decision
    output wire         dec_valid,
    input  wire         dec_ready,
    output wire [127:0] dec_data,
    output wire         dec_first,
    output wire         dec_last,

    // prediction
    output wire         pred_valid,
    input  wire         pred_ready,
    output wire [127:0] pred_data,
    output wire         pred_first,
    output wire         pred_last,

    // AXI4-Lite slave on ctl_clk
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    // test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Scan chains are stitched after placement.
    assign scan_out = 16'd0;

    // clocks and resets

    wire ctl_clk;
    wire rst;
    wire ctl_rst;

    me_clock_gate u_ctl_clock_gate (
        .clk         (clk),
        .enable      (ctl_clk_en),
        .test_enable (scan_en),
        .gated_clk   (ctl_clk)
    );

    me_reset_sync u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (rst)
    );

    me_reset_sync u_ctl_reset (
        .clk        (ctl_clk),
        .reset_n_in (ctl_rst_n),
        .test_mode  (test_mode),
        .reset      (ctl_rst)
    );

    // north port registers

    wire         win_take;
    wire         win_hold;
    wire         win_core_valid;
    wire         win_core_ready;
    wire [255:0] win_core_data;
    wire [1:0]   win_core_kind;
    wire         win_core_first;
    wire [1:0]   win_core_id;

    me_port_in #(
        .WIDTH (261)
    ) u_win_port (
        .clk        (clk),
        .rst        (rst),
        .pin_valid  (win_valid),
        .pin_ready  (win_ready),
        .pin_data   ({win_pic_id, win_pic_first, win_kind, win_data}),
        .pin_take   (win_take),
        .hold       (win_hold),
        .core_valid (win_core_valid),
        .core_ready (win_core_ready),
        .core_data  ({win_core_id, win_core_first, win_core_kind, win_core_data})
    );

    wire         cur_take;
    wire         cur_hold;
    wire         cur_core_valid;
    wire         cur_core_ready;
    wire [127:0] cur_core_data;
    wire         cur_core_first;
    wire [1:0]   cur_core_id;

    me_port_in #(
        .WIDTH (131)
    ) u_cur_port (
        .clk        (clk),
        .rst        (rst),
        .pin_valid  (cur_valid),
        .pin_ready  (cur_ready),
        .pin_data   ({cur_pic_id, cur_pic_first, cur_data}),
        .pin_take   (cur_take),
        .hold       (cur_hold),
        .core_valid (cur_core_valid),
        .core_ready (cur_core_ready),
        .core_data  ({cur_core_id, cur_core_first, cur_core_data})
    );

    wire         ivec_take;
    wire         ivec_hold;
    wire         ivec_core_valid;
    wire         ivec_core_ready;
    wire [63:0]  ivec_core_data;
    wire         ivec_core_first;
    wire [1:0]   ivec_core_id;

    me_port_in #(
        .WIDTH (67)
    ) u_ivec_port (
        .clk        (clk),
        .rst        (rst),
        .pin_valid  (ivec_valid),
        .pin_ready  (ivec_ready),
        .pin_data   ({ivec_pic_id, ivec_pic_first, ivec_data}),
        .pin_take   (ivec_take),
        .hold       (ivec_hold),
        .core_valid (ivec_core_valid),
        .core_ready (ivec_core_ready),
        .core_data  ({ivec_core_id, ivec_core_first, ivec_core_data})
    );

    wire         dec_core_valid;
    wire         dec_core_ready;
    wire [127:0] dec_core_data;
    wire         dec_core_first;
    wire         dec_core_last;

    me_port_out #(
        .WIDTH (130)
    ) u_dec_port (
        .clk        (clk),
        .rst        (rst),
        .core_valid (dec_core_valid),
        .core_ready (dec_core_ready),
        .core_data  ({dec_core_last, dec_core_first, dec_core_data}),
        .pin_valid  (dec_valid),
        .pin_ready  (dec_ready),
        .pin_data   ({dec_last, dec_first, dec_data})
    );

    wire         pred_core_valid;
    wire         pred_core_ready;
    wire [127:0] pred_core_data;
    wire         pred_core_first;
    wire         pred_core_last;

    me_port_out #(
        .WIDTH (130)
    ) u_pred_port (
        .clk        (clk),
        .rst        (rst),
        .core_valid (pred_core_valid),
        .core_ready (pred_core_ready),
        .core_data  ({pred_core_last, pred_core_first, pred_core_data}),
        .pin_valid  (pred_valid),
        .pin_ready  (pred_ready),
        .pin_data   ({pred_last, pred_first, pred_data})
    );

    // control registers and shadows

    wire [13:0] set_picture;
    wire [7:0]  set_lambda;
    wire [95:0] set_warp;
    wire        commit;
    wire        take;
    wire        wait_commit;
    wire        tile_outside;
    wire        outside_clear;

    me_control_regs #(
        .ROW_WIDTH (ROW_WIDTH)
    ) u_control_regs (
        .ctl_clk       (ctl_clk),
        .ctl_rst       (ctl_rst),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .set_picture   (set_picture),
        .set_lambda    (set_lambda),
        .set_warp      (set_warp),
        .commit        (commit),
        .take          (take),
        .wait_commit   (wait_commit),
        .tile_outside  (tile_outside),
        .outside_clear (outside_clear)
    );

    wire        copy;
    wire        shadow_valid;
    wire        outside;
    wire        rounding;
    wire [2:0]  f_code;
    wire [1:0]  warp_points;
    wire [3:0]  log2_w;
    wire [3:0]  log2_h;
    wire [7:0]  lambda;
    wire [15:0] warp_du0;
    wire [15:0] warp_dv0;
    wire [15:0] warp_du1;
    wire [15:0] warp_dv1;
    wire [15:0] warp_du2;
    wire [15:0] warp_dv2;

    me_shadow_regs u_shadow_regs (
        .clk           (clk),
        .rst           (rst),
        .copy          (copy),
        .set_picture   (set_picture),
        .set_lambda    (set_lambda),
        .set_warp      (set_warp),
        .ctl_clk_en    (ctl_clk_en),
        .take          (take),
        .shadow_valid  (shadow_valid),
        .outside       (outside),
        .outside_clear (outside_clear),
        .tile_outside  (tile_outside),
        .rounding      (rounding),
        .f_code        (f_code),
        .warp_points   (warp_points),
        .log2_w        (log2_w),
        .log2_h        (log2_h),
        .lambda        (lambda),
        .warp_du0      (warp_du0),
        .warp_dv0      (warp_dv0),
        .warp_du1      (warp_du1),
        .warp_dv1      (warp_dv1),
        .warp_du2      (warp_du2),
        .warp_dv2      (warp_dv2)
    );

    // sequencer

    wire         window_fill_valid;
    wire         window_fill_ready;
    wire         window_fill_strip;
    wire [8:0]   window_fill_beat;
    wire [6:0]   window_fill_column;
    wire [255:0] window_fill_data;

    wire         tile_valid;
    wire         tile_ready;
    wire         tile_buf;
    wire [5:0]   tile_beat;
    wire [255:0] tile_data;

    wire         cur_fill_valid;
    wire         cur_fill_ready;
    wire         cur_fill_buf;
    wire [3:0]   cur_fill_row;
    wire [127:0] cur_fill_data;

    wire         warp_start;
    wire         warp_idle;
    wire         warp_buf;
    wire         warp_pic_first;
    wire         warp_row_first;
    wire [11:0]  warp_tile_x;
    wire [11:0]  warp_tile_y;
    wire         warp_done;
    wire [15:0]  warp_sad;
    wire [19:0]  warp_average;

    wire         pass_valid;
    wire         pass_ready;
    wire [2:0]   pass_part;
    wire [1:0]   pass_step;
    wire [19:0]  pass_center;
    wire [6:0]   pass_column;
    wire         pass_buf;
    wire         res_valid;
    wire [2:0]   res_part;
    wire [1:0]   res_step;
    wire [19:0]  res_center;
    wire [143:0] res_sad;
    wire [3:0]   res_best;

    wire         mb_start;
    wire         row_first;
    wire         above_valid;
    wire         above_right_valid;
    wire [19:0]  above_b2;
    wire [19:0]  above_b3;
    wire [19:0]  above_right_b2;
    wire [1:0]   pic_id;
    wire [11:0]  mb_index;
    wire         quarter_valid;
    wire         gmc_valid;
    wire [15:0]  gmc_sad;
    wire [19:0]  gmc_average;
    wire         record_valid;
    wire [255:0] record;

    wire         out_rd_en;
    wire         out_rd_buf;
    wire [4:0]   out_rd_word;
    wire [63:0]  out_rd_data;

    me_sequencer u_sequencer (
        .clk                (clk),
        .rst                (rst),
        .win_valid          (win_core_valid),
        .win_ready          (win_core_ready),
        .win_data           (win_core_data),
        .win_kind           (win_core_kind),
        .win_pic_first      (win_core_first),
        .win_pic_id         (win_core_id),
        .win_take           (win_take),
        .win_take_first     (win_pic_first),
        .win_take_kind      (win_kind),
        .win_hold           (win_hold),
        .cur_valid          (cur_core_valid),
        .cur_ready          (cur_core_ready),
        .cur_data           (cur_core_data),
        .cur_pic_first      (cur_core_first),
        .cur_pic_id         (cur_core_id),
        .cur_take           (cur_take),
        .cur_take_first     (cur_pic_first),
        .cur_hold           (cur_hold),
        .ivec_valid         (ivec_core_valid),
        .ivec_ready         (ivec_core_ready),
        .ivec_data          (ivec_core_data),
        .ivec_pic_first     (ivec_core_first),
        .ivec_pic_id        (ivec_core_id),
        .ivec_take          (ivec_take),
        .ivec_take_first    (ivec_pic_first),
        .ivec_hold          (ivec_hold),
        .commit             (commit),
        .shadow_valid       (shadow_valid),
        .copy               (copy),
        .wait_commit        (wait_commit),
        .window_fill_valid  (window_fill_valid),
        .window_fill_ready  (window_fill_ready),
        .window_fill_strip  (window_fill_strip),
        .window_fill_beat   (window_fill_beat),
        .window_fill_column (window_fill_column),
        .window_fill_data   (window_fill_data),
        .tile_valid         (tile_valid),
        .tile_ready         (tile_ready),
        .tile_buf           (tile_buf),
        .tile_beat          (tile_beat),
        .tile_data          (tile_data),
        .cur_fill_valid     (cur_fill_valid),
        .cur_fill_ready     (cur_fill_ready),
        .cur_fill_buf       (cur_fill_buf),
        .cur_fill_row       (cur_fill_row),
        .cur_fill_data      (cur_fill_data),
        .warp_start         (warp_start),
        .warp_idle          (warp_idle),
        .warp_buf           (warp_buf),
        .warp_pic_first     (warp_pic_first),
        .warp_row_first     (warp_row_first),
        .warp_tile_x        (warp_tile_x),
        .warp_tile_y        (warp_tile_y),
        .warp_done          (warp_done),
        .warp_sad           (warp_sad),
        .warp_average       (warp_average),
        .pass_valid         (pass_valid),
        .pass_ready         (pass_ready),
        .pass_part          (pass_part),
        .pass_step          (pass_step),
        .pass_center        (pass_center),
        .pass_column        (pass_column),
        .pass_buf           (pass_buf),
        .res_valid          (res_valid),
        .res_part           (res_part),
        .res_step           (res_step),
        .res_center         (res_center),
        .res_best           (res_best),
        .mb_start           (mb_start),
        .row_first          (row_first),
        .above_valid        (above_valid),
        .above_right_valid  (above_right_valid),
        .above_b2           (above_b2),
        .above_b3           (above_b3),
        .above_right_b2     (above_right_b2),
        .pic_id             (pic_id),
        .mb_index           (mb_index),
        .quarter_valid      (quarter_valid),
        .gmc_valid          (gmc_valid),
        .gmc_sad            (gmc_sad),
        .gmc_average        (gmc_average),
        .record_valid       (record_valid),
        .record             (record),
        .out_rd_en          (out_rd_en),
        .out_rd_buf         (out_rd_buf),
        .out_rd_word        (out_rd_word),
        .out_rd_data        (out_rd_data),
        .dec_valid          (dec_core_valid),
        .dec_ready          (dec_core_ready),
        .dec_data           (dec_core_data),
        .dec_first          (dec_core_first),
        .dec_last           (dec_core_last),
        .pred_valid         (pred_core_valid),
        .pred_ready         (pred_core_ready),
        .pred_data          (pred_core_data),
        .pred_first         (pred_core_first),
        .pred_last          (pred_core_last)
    );

    // memories

    wire         win_rd_en;
    wire [3:0]   win_rd_group;
    wire [6:0]   win_rd_row;
    wire [255:0] win_rd_row0;
    wire [255:0] win_rd_row1;

    me_window_store u_window_store (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .fill_valid  (window_fill_valid),
        .fill_ready  (window_fill_ready),
        .fill_strip  (window_fill_strip),
        .fill_beat   (window_fill_beat),
        .fill_column (window_fill_column),
        .fill_data   (window_fill_data),
        .rd_en       (win_rd_en),
        .rd_group    (win_rd_group),
        .rd_row      (win_rd_row),
        .rd_row0     (win_rd_row0),
        .rd_row1     (win_rd_row1)
    );

    wire         eng_rd_en;
    wire         eng_rd_buf;
    wire [4:0]   eng_rd_word;
    wire [63:0]  eng_rd_data;
    wire         eng_wr_en;
    wire         eng_wr_buf;
    wire [4:0]   eng_wr_word;
    wire [63:0]  eng_wr_data;
    wire         gmc_rd_en;
    wire         gmc_rd_buf;
    wire [4:0]   gmc_rd_word;
    wire [63:0]  gmc_rd_data;
    wire         gmc_wr_en;
    wire         gmc_wr_buf;
    wire [4:0]   gmc_wr_word;
    wire [63:0]  gmc_wr_data;

    me_cur_buffer u_cur_buffer (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .fill_valid  (cur_fill_valid),
        .fill_ready  (cur_fill_ready),
        .fill_buf    (cur_fill_buf),
        .fill_row    (cur_fill_row),
        .fill_data   (cur_fill_data),
        .eng_rd_en   (eng_rd_en),
        .eng_rd_buf  (eng_rd_buf),
        .eng_rd_word (eng_rd_word),
        .eng_rd_data (eng_rd_data),
        .eng_wr_en   (eng_wr_en),
        .eng_wr_buf  (eng_wr_buf),
        .eng_wr_word (eng_wr_word),
        .eng_wr_data (eng_wr_data),
        .gmc_rd_en   (gmc_rd_en),
        .gmc_rd_buf  (gmc_rd_buf),
        .gmc_rd_word (gmc_rd_word),
        .gmc_rd_data (gmc_rd_data),
        .gmc_wr_en   (gmc_wr_en),
        .gmc_wr_buf  (gmc_wr_buf),
        .gmc_wr_word (gmc_wr_word),
        .gmc_wr_data (gmc_wr_data),
        .out_rd_en   (out_rd_en),
        .out_rd_buf  (out_rd_buf),
        .out_rd_word (out_rd_word),
        .out_rd_data (out_rd_data)
    );

    // search engine

    me_search_engine #(
        .ROW_WIDTH (ROW_WIDTH)
    ) u_search_engine (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .pass_valid    (pass_valid),
        .pass_ready    (pass_ready),
        .pass_part     (pass_part),
        .pass_step     (pass_step),
        .pass_center   (pass_center),
        .pass_column   (pass_column),
        .pass_buf      (pass_buf),
        .pass_rounding (rounding),
        .win_rd_en     (win_rd_en),
        .win_rd_group  (win_rd_group),
        .win_rd_row    (win_rd_row),
        .win_rd_row0   (win_rd_row0),
        .win_rd_row1   (win_rd_row1),
        .cur_rd_en     (eng_rd_en),
        .cur_rd_buf    (eng_rd_buf),
        .cur_rd_word   (eng_rd_word),
        .cur_rd_data   (eng_rd_data),
        .pred_wr_en    (eng_wr_en),
        .pred_wr_buf   (eng_wr_buf),
        .pred_wr_word  (eng_wr_word),
        .pred_wr_data  (eng_wr_data),
        .res_valid     (res_valid),
        .res_part      (res_part),
        .res_step      (res_step),
        .res_center    (res_center),
        .res_sad       (res_sad),
        .res_best      (res_best),
        .busy          ()
    );

    // warp unit and tile store

    wire         tile_rd_en;
    wire         tile_rd_buf;
    wire [6:0]   tile_rd_even_word;
    wire [6:0]   tile_rd_odd_word;
    wire [63:0]  tile_rd_even_data;
    wire [63:0]  tile_rd_odd_data;

    me_tile_store u_tile_store (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .tile_valid   (tile_valid),
        .tile_ready   (tile_ready),
        .tile_buf     (tile_buf),
        .tile_beat    (tile_beat),
        .tile_data    (tile_data),
        .rd_en        (tile_rd_en),
        .rd_buf       (tile_rd_buf),
        .rd_even_word (tile_rd_even_word),
        .rd_odd_word  (tile_rd_odd_word),
        .rd_even_data (tile_rd_even_data),
        .rd_odd_data  (tile_rd_odd_data)
    );

    me_warp_unit #(
        .ROW_WIDTH (ROW_WIDTH)
    ) u_warp_unit (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .start        (warp_start),
        .idle         (warp_idle),
        .start_buf    (warp_buf),
        .pic_first    (warp_pic_first),
        .row_first    (warp_row_first),
        .tile_x       (warp_tile_x),
        .tile_y       (warp_tile_y),
        .warp_points  (warp_points),
        .warp_du0     (warp_du0),
        .warp_dv0     (warp_dv0),
        .warp_du1     (warp_du1),
        .warp_dv1     (warp_dv1),
        .warp_du2     (warp_du2),
        .warp_dv2     (warp_dv2),
        .log2_w       (log2_w),
        .log2_h       (log2_h),
        .rounding     (rounding),
        .tile_rd_en        (tile_rd_en),
        .tile_rd_buf       (tile_rd_buf),
        .tile_rd_even_word (tile_rd_even_word),
        .tile_rd_odd_word  (tile_rd_odd_word),
        .tile_rd_even_data (tile_rd_even_data),
        .tile_rd_odd_data  (tile_rd_odd_data),
        .cur_rd_en    (gmc_rd_en),
        .cur_rd_buf   (gmc_rd_buf),
        .cur_rd_word  (gmc_rd_word),
        .cur_rd_data  (gmc_rd_data),
        .cur_wr_en    (gmc_wr_en),
        .cur_wr_buf   (gmc_wr_buf),
        .cur_wr_word  (gmc_wr_word),
        .cur_wr_data  (gmc_wr_data),
        .done         (warp_done),
        .sad          (warp_sad),
        .average      (warp_average),
        .outside      (outside)
    );

    // decision

    me_decision u_decision (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .mb_start          (mb_start),
        .row_first         (row_first),
        .above_valid       (above_valid),
        .above_right_valid (above_right_valid),
        .above_b2          (above_b2),
        .above_b3          (above_b3),
        .above_right_b2    (above_right_b2),
        .lambda            (lambda),
        .f_code            (f_code),
        .pic_id            (pic_id),
        .mb_index          (mb_index),
        .quarter_valid     (quarter_valid),
        .quarter_part      (res_part),
        .quarter_center    (res_center),
        .quarter_sad       (res_sad),
        .gmc_valid         (gmc_valid),
        .gmc_sad           (gmc_sad),
        .gmc_average       (gmc_average),
        .record_valid      (record_valid),
        .record            (record)
    );

endmodule
