// Self-checking testbench of the Steerage-ME top level

// Bench defines: the revision in the low byte of ID and CONFIG.LOW_POWER of
// the level under test. A level whose design file sets none reads revision
// 0x01 and LOW_POWER 0.
`ifndef EXPECT_REVISION
`define EXPECT_REVISION 1
`endif
`ifndef EXPECT_LOW_POWER
`define EXPECT_LOW_POWER 0
`endif

module steerage_me_tb #(
  // Case array sizes
  parameter int WIN_LINES = 40960,
  parameter int CUR_LINES = 4096,
  parameter int IVEC_LINES = 1024,
  parameter int MB_LINES = 512
);
  timeunit 1ns;
  timeprecision 1ps;

  // The clock period comes from a plusarg, so every delay below is a variable.
  /* verilator lint_off ZERODLY */

  localparam int PICTURE_LINES = 32;
  localparam int SLOTS = 32;
  localparam int INDEX_RANGE = 4096;

  // Input ports
  localparam int WIN = 0;
  localparam int CUR = 1;
  localparam int IVEC = 2;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_PICTURE = 12'h010;
  localparam logic [11:0] REG_LAMBDA = 12'h014;
  localparam int EXPECTED_REVISION = `EXPECT_REVISION;
  localparam int EXPECTED_LOW_POWER = `EXPECT_LOW_POWER;
  localparam logic [31:0] ID_VALUE = {24'h534D45, 8'(EXPECTED_REVISION)};
  localparam logic [31:0] PICTURE_RESET = 32'h0000_1102;

  // Run limits
  localparam int STALL_LIMIT = 20000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTL_RESET_EDGES = 8;
  localparam int ERRORS_SHOWN = 40;
  localparam int ERRORS_MAX = 400;
  localparam int HOLD_CYCLES = 15000;
  localparam int STRIP_HOLD_CYCLES = 1500;
  localparam int STRIP_HOLD_BEAT = 11;
  localparam int SERIAL_WAIT_LIMIT = 4000;

  // Ports of the block
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         ctl_clk_en = 1'b0;

  logic         win_valid = 1'b0;
  wire          win_ready;
  logic [255:0] win_data = '0;
  logic [1:0]   win_kind = '0;
  logic         win_pic_first = 1'b0;
  logic [1:0]   win_pic_id = '0;

  logic         cur_valid = 1'b0;
  wire          cur_ready;
  logic [127:0] cur_data = '0;
  logic         cur_pic_first = 1'b0;
  logic [1:0]   cur_pic_id = '0;

  logic         ivec_valid = 1'b0;
  wire          ivec_ready;
  logic [63:0]  ivec_data = '0;
  logic         ivec_pic_first = 1'b0;
  logic [1:0]   ivec_pic_id = '0;

  wire          dec_valid;
  logic         dec_ready = 1'b0;
  wire  [127:0] dec_data;
  wire          dec_first;
  wire          dec_last;

  wire          pred_valid;
  logic         pred_ready = 1'b0;
  wire  [127:0] pred_data;
  wire          pred_first;
  wire          pred_last;

  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  steerage_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_en     (ctl_clk_en),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .win_kind       (win_kind),
    .win_pic_first  (win_pic_first),
    .win_pic_id     (win_pic_id),
    .cur_valid      (cur_valid),
    .cur_ready      (cur_ready),
    .cur_data       (cur_data),
    .cur_pic_first  (cur_pic_first),
    .cur_pic_id     (cur_pic_id),
    .ivec_valid     (ivec_valid),
    .ivec_ready     (ivec_ready),
    .ivec_data      (ivec_data),
    .ivec_pic_first (ivec_pic_first),
    .ivec_pic_id    (ivec_pic_id),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .pred_first     (pred_first),
    .pred_last      (pred_last),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  string test_name = "workload";
  string case_name = "";
  int    seed = 1;
  real   period_ns = 0.9;
  real   drive_delay = 0.09;
  bit    random_gaps = 1'b0;
  int    cycle_budget = 100000;

  // Case files
  logic [263:0] win_file [WIN_LINES];
  logic [131:0] cur_file [CUR_LINES];
  logic [67:0]  ivec_file [IVEC_LINES];
  logic [127:0] dec_file [2 * MB_LINES];
  logic [127:0] pred_file [16 * MB_LINES];
  logic [127:0] picture_file [PICTURE_LINES];
  logic [31:0]  set_file [8 * PICTURE_LINES];
  logic [31:0]  count_file [8];
  logic [3:0]   outside_file [PICTURE_LINES];

  // Case tables
  int         pictures = 0;
  int         row_mbs = 1;
  int         row_width = 0;
  int         beat_first [3][PICTURE_LINES];
  int         beat_end [3][PICTURE_LINES];
  int         mb_first [PICTURE_LINES];
  int         mb_count [PICTURE_LINES];
  logic [1:0] picture_id [PICTURE_LINES];
  bit         picture_outside [PICTURE_LINES];

  // Slots: the sequence of pictures fed in this run
  int slot_count = 0;
  bit required [SLOTS];
  bit forbidden [SLOTS];
  int out_count [SLOTS];

  function automatic int slot_picture(int slot);
    return slot % pictures;
  endfunction

  function automatic int slot_mbs(int slot);
    return mb_count[slot_picture(slot)];
  endfunction

  // Beat offset of a macroblock's tile within its picture on win
  function automatic int win_offset(int mb);
    int row = mb / row_mbs;
    int column = mb % row_mbs;
    return row * (576 + (row_mbs - 1) * 128) + ((column == 0) ? 0 : 576 + (column - 1) * 128);
  endfunction

  // Macroblock of a beat within its picture, and whether the beat is its first
  function automatic int beat_macroblock(int port, int slot, int index);
    int offset = index - beat_first[port][slot_picture(slot)];
    int row_beats = 576 + (row_mbs - 1) * 128;
    int in_row = offset % row_beats;
    if (port == CUR) return offset / 16;
    if (port == IVEC) return offset / 4;
    return (offset / row_beats) * row_mbs + ((in_row < 576) ? 0 : 1 + (in_row - 576) / 128);
  endfunction

  function automatic bit opens_macroblock(int port, int slot, int index);
    int offset = index - beat_first[port][slot_picture(slot)];
    int in_row = offset % (576 + (row_mbs - 1) * 128);
    if (port == CUR) return offset % 16 == 0;
    if (port == IVEC) return offset % 4 == 0;
    return in_row == 0 || (in_row >= 576 && (in_row - 576) % 128 == 0);
  endfunction

  function automatic string port_name(int port);
    return (port == WIN) ? "win" : (port == CUR) ? "cur" : "ivec";
  endfunction

  function automatic logic [11:0] set_address(int i);
    if (i == 0) return REG_PICTURE;
    if (i == 1) return REG_LAMBDA;
    return 12'(32'h020 + 4 * (i - 2));
  endfunction

  function automatic logic [31:0] set_mask(int i);
    if (i == 0) return 32'h0000_3FFF;
    if (i == 1) return 32'h0000_00FF;
    return 32'h0000_FFFF;
  endfunction

  function automatic string set_name(int i);
    string names [8] = '{"PICTURE", "LAMBDA", "WARP0_DU", "WARP0_DV", "WARP1_DU", "WARP1_DV", "WARP2_DU", "WARP2_DV"};
    return names[i];
  endfunction

  // Random numbers, one xorshift generator for each stream
  localparam int RANDOM_DEC = 3;
  localparam int RANDOM_PRED = 4;
  localparam int RANDOM_AXI = 5;
  logic [31:0] random_state [6];

  function automatic int random_below(int stream, int limit);
    logic [31:0] x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return int'(x % 32'(limit));
  endfunction

  // Errors and the end of the run
  int errors = 0;
  bit finished = 1'b0;
  int cycle = 0;

  function automatic void report_error(string text, bit always_shown = 1'b0);
    errors++;
    if (errors <= ERRORS_SHOWN || always_shown) $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == ERRORS_SHOWN) $display("further errors are counted but not shown");
  endfunction

  // AXI master state, seen by the sampler
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;
  bit random_axi = 1'b0;

  // Checker state
  int     out_slot = -1;
  int     out_mb = -1;
  bit     after_reset = 1'b0;
  int     reset_floor = 0;
  int     fed_max_slot = -1;
  int     last_output_cycle = 0;
  bit     dec_open = 1'b0;
  logic [127:0] dec_beat0 = '0;
  int     dec_first_cycle = 0;
  bit     pred_open = 1'b0;
  int     pred_beat = 0;
  logic [127:0] pred_rows [16];
  int     dec_queue [$];
  logic [127:0] pred_pending [4][16];
  int     pending_head = 0;
  int     pending_count = 0;
  int     dec_first_offers = 0;
  int     pred_first_offers = 0;
  int     cur_mbs_taken = 0;
  bit     dec_waiting = 1'b0;
  bit     pred_waiting = 1'b0;
  logic [129:0] dec_held = '0;
  logic [129:0] pred_held = '0;
  int     rate_slot = -1;
  int     rate_mb = -1;
  int     rate_cycle = 0;
  longint rate_sum = 0;
  int     rate_count = 0;
  int     mode_count [4] = '{0, 0, 0, 0};
  int     mbs_checked = 0;
  int     last_index = -1;
  int     index_wraps = 0;
  int     core_reset_edges = 0;
  int     ctl_reset_edges = 0;
  int     fed [3] = '{0, 0, 0};
  int     dec_offer_fed [3] = '{0, 0, 0};
  int     pred_first_taken = 0;
  int     first_taken_slot [3] = '{-1, -1, -1};
  int     order_floor = 0;
  bit     fence_on [3] = '{0, 0, 0};
  int     fence_slot [3] = '{0, 0, 0};
  int     fence_index [3] = '{0, 0, 0};
  string  fence_reason [3];
  int     decided_mode [int];
  int     dec_first_at [int];

  function automatic void final_checks();
    for (int slot = 0; slot < slot_count && slot < SLOTS; slot++)
      if (required[slot] && out_count[slot] != slot_mbs(slot))
        report_error($sformatf("picture %0d (slot %0d) gave %0d of its %0d macroblocks",
                               slot_picture(slot), slot, out_count[slot], slot_mbs(slot)), 1'b1);
    if (dec_open) report_error("a decision is still open at the end", 1'b1);
    if (pred_open) report_error("a prediction is still open at the end", 1'b1);
    if (dec_queue.size() != 0)
      report_error($sformatf("%0d decisions never got their prediction", dec_queue.size()), 1'b1);
    if (pending_count != 0)
      report_error($sformatf("%0d predictions never got their decision", pending_count), 1'b1);
  endfunction

  function automatic void finish_run(string reason);
    if (finished) return;
    finished = 1'b1;
    if (reason != "") report_error(reason, 1'b1);
    final_checks();
    $display("test %s, case %s, seed %0d: %0d macroblocks checked in %0d cycles, %0d errors",
             test_name, case_name, seed, mbs_checked, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endfunction

  // Input stream sources
  bit streams_on = 1'b0;
  int src_slot [3] = '{0, 0, 0};
  int src_index [3] = '{0, 0, 0};
  int src_gap [3] = '{0, 0, 0};
  bit src_valid [3] = '{0, 0, 0};
  bit src_fire [3] = '{0, 0, 0};
  bit hold_on [3] = '{0, 0, 0};
  int hold_slot [3] = '{0, 0, 0};
  int hold_index [3] = '{0, 0, 0};
  bit serial_on = 1'b0;
  int serial_port = WIN;
  int serial_wait = 0;

  // Beats of a slot that a port has taken
  function automatic int beats_taken(int port, int slot);
    int pic = slot_picture(slot);
    if (src_slot[port] < slot) return 0;
    if (src_slot[port] > slot) return beat_end[port][pic] - beat_first[port][pic];
    return src_index[port] - beat_first[port][pic];
  endfunction

  // Beats on a port of the slots before the given one
  function automatic int beats_before(int port, int slot);
    int total = 0;
    for (int s = 0; s < slot; s++) total += beat_end[port][slot_picture(s)] - beat_first[port][slot_picture(s)];
    return total;
  endfunction

  function automatic int gap_length(int port);
    int r = random_below(port, 1000);
    if (r < 8) return 20 + random_below(port, 60);
    if (r < 250) return 1 + random_below(port, 4);
    return 0;
  endfunction

  function automatic void source_step(int port);
    if (src_fire[port]) begin
      src_index[port]++;
      if (src_index[port] == beat_end[port][slot_picture(src_slot[port])]) begin
        src_slot[port]++;
        src_index[port] = beat_first[port][slot_picture(src_slot[port])];
      end
      src_valid[port] = 1'b0;
      if (random_gaps) src_gap[port] = gap_length(port);
      if (serial_on && opens_macroblock(port, src_slot[port], src_index[port])) serial_port = (port + 1) % 3;
    end
    if (!src_valid[port] && streams_on && src_slot[port] < slot_count && (!serial_on || port == serial_port)) begin
      if (src_gap[port] > 0)
        src_gap[port]--;
      else if (!(hold_on[port] && src_slot[port] == hold_slot[port] && src_index[port] == hold_index[port]))
        src_valid[port] = 1'b1;
    end
  endfunction

  function automatic void drive_sources();
    win_valid = src_valid[WIN];
    {win_pic_id, win_pic_first, win_kind, win_data} = win_file[src_index[WIN]][260:0];
    cur_valid = src_valid[CUR];
    {cur_pic_id, cur_pic_first, cur_data} = cur_file[src_index[CUR]][130:0];
    ivec_valid = src_valid[IVEC];
    {ivec_pic_id, ivec_pic_first, ivec_data} = ivec_file[src_index[IVEC]][66:0];
  endfunction

  // Output sinks
  int sink_stall [2] = '{0, 0};
  int sink_low_until [2] = '{0, 0};

  function automatic logic sink_ready(int sink);
    int stream = (sink == 0) ? RANDOM_DEC : RANDOM_PRED;
    if (sink_stall[sink] > 0) begin
      sink_stall[sink]--;
      return 1'b0;
    end
    if (random_below(stream, 100) < 2) begin
      sink_stall[sink] = 10 + random_below(stream, 70);
      return 1'b0;
    end
    return random_below(stream, 100) < 65;
  endfunction

  // Core reset sequencing
  int core_reset_state = 0;
  bit core_reset_request = 1'b0;
  bit hold_after_reset = 1'b0;
  int core_reset_assert = -100;
  int core_reset_release = -100;
  int core_restart = -100;
  int core_resets_done = 0;
  int core_resets_identified = 0;
  int resume_slot [3] = '{0, 0, 0};
  int resume_min = 0;
  int resume_max = 0;
  bit resume_forced = 1'b0;
  int forced_slot [3] = '{0, 0, 0};
  bit resume_here = 1'b0;
  bit resume_paused [3] = '{0, 0, 0};
  int resume_index [3] = '{0, 0, 0};

  function automatic void core_reset_step();
    case (core_reset_state)
      0: if (core_reset_request) begin
        core_reset_request = 1'b0;
        rst_n = 1'b0;
        core_reset_assert = cycle;
        for (int port = 0; port < 3; port++) begin
          resume_slot[port] = (src_index[port] == beat_first[port][slot_picture(src_slot[port])])
                            ? src_slot[port] : src_slot[port] + 1;
          if (resume_forced) resume_slot[port] = forced_slot[port];
          resume_index[port] = beat_first[port][slot_picture(resume_slot[port])];
          if (resume_here) begin
            resume_slot[port] = src_slot[port];
            resume_index[port] = src_index[port];
          end
          src_valid[port] = 1'b0;
          hold_on[port] = 1'b0;
          first_taken_slot[port] = -1;
        end
        core_reset_state = 1;
      end
      1: if (cycle == core_reset_assert + CORE_RESET_CYCLES) begin
        rst_n = 1'b1;
        core_reset_release = cycle;
        core_reset_state = 2;
      end
      2: if (cycle == core_reset_release + 2) begin
        // The synchronized reset has just ended: offer the resumed pictures' first beats now.
        resume_min = resume_slot[0];
        resume_max = resume_slot[0];
        order_floor = 0;
        for (int port = 0; port < 3; port++) begin
          src_slot[port] = resume_slot[port];
          src_index[port] = resume_index[port];
          src_gap[port] = 0;
          src_valid[port] = resume_slot[port] < slot_count && !resume_paused[port];
          if (resume_paused[port]) begin
            hold_slot[port] = resume_slot[port];
            hold_index[port] = resume_index[port];
            hold_on[port] = 1'b1;
          end
          if (resume_slot[port] < resume_min) resume_min = resume_slot[port];
          if (resume_slot[port] > resume_max) resume_max = resume_slot[port];

          // The picture that the port starts from after the reset
          if (resume_index[port] != beat_first[port][slot_picture(resume_slot[port])]) begin
            if (resume_slot[port] + 1 > order_floor) order_floor = resume_slot[port] + 1;
          end else if (resume_slot[port] > order_floor) begin
            order_floor = resume_slot[port];
          end
        end
        reset_floor = resume_min;
        if (hold_after_reset) begin
          hold_after_reset = 1'b0;
          hold_slot[IVEC] = resume_max;
          hold_index[IVEC] = beat_end[IVEC][slot_picture(resume_max)] - 1;
          hold_on[IVEC] = 1'b1;
        end
        core_restart = cycle;
        core_resets_done++;
        core_reset_state = 0;
      end
      default: core_reset_state = 0;
    endcase
  endfunction

  // Clock and drive phase. Inputs change a tenth of a period after each rising
  // edge and outputs are sampled at the falling edge, where they already hold
  // what the next rising edge will see. This keeps the bench free of races
  // with the gated control clock in any simulator.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0 && core_reset_edges < 2) core_reset_edges++;
    if (ctl_rst_n === 1'b0 && ctl_clk_en === 1'b1 && ctl_reset_edges < 2) ctl_reset_edges++;
    #(drive_delay);
    ctl_clk_en = ~ctl_clk_en;
    if (core_reset_state == 0)
      for (int port = 0; port < 3; port++) source_step(port);
    core_reset_step();
    drive_sources();
    if (random_gaps) begin
      dec_ready = sink_ready(0);
      pred_ready = sink_ready(1);
    end else begin
      dec_ready = cycle >= sink_low_until[0];
      pred_ready = cycle >= sink_low_until[1];
    end
  end

  // Output checker
  function automatic string vector_text(logic [19:0] v);
    return $sformatf("(%0d, %0d)", $signed(v[9:0]), $signed(v[19:10]));
  endfunction

  function automatic string mb_text(int line);
    for (int p = 0; p < pictures; p++)
      if (line >= mb_first[p] && line < mb_first[p] + mb_count[p])
        return $sformatf("picture %0d macroblock %0d", p, line - mb_first[p]);
    return $sformatf("macroblock line %0d", line);
  endfunction

  function automatic void compare_field(string where, string name, logic [127:0] got, logic [127:0] expected,
                                        int low, int width, bit vector);
    logic [127:0] mask = (128'd1 << width) - 1;
    logic [127:0] g = (got >> low) & mask;
    logic [127:0] e = (expected >> low) & mask;
    if (g !== e) begin
      if (vector)
        report_error($sformatf("%s dec %s: expected %s, got %s", where, name, vector_text(e[19:0]), vector_text(g[19:0])));
      else
        report_error($sformatf("%s dec %s: expected %0d (0x%0h), got %0d (0x%0h)", where, name, e, e, g, g));
    end
  endfunction

  function automatic void compare_decision(string where, logic [127:0] beat0, logic [127:0] beat1, int line);
    logic [127:0] e0 = dec_file[2 * line];
    logic [127:0] e1 = dec_file[2 * line + 1];
    compare_field(where, "mode", beat0, e0, 0, 2, 0);
    compare_field(where, "picture number", beat0, e0, 2, 2, 0);
    compare_field(where, "macroblock index", beat0, e0, 4, 12, 0);
    compare_field(where, "frame vector", beat0, e0, 16, 20, 1);
    compare_field(where, "block 0 vector", beat0, e0, 36, 20, 1);
    compare_field(where, "block 1 vector", beat0, e0, 56, 20, 1);
    compare_field(where, "block 2 vector", beat0, e0, 76, 20, 1);
    compare_field(where, "block 3 vector", beat0, e0, 96, 20, 1);
    compare_field(where, "beat 0 bits 127:116", beat0, e0, 116, 12, 0);
    compare_field(where, "top field vector", beat1, e1, 0, 20, 1);
    compare_field(where, "bottom field vector", beat1, e1, 20, 20, 1);
    compare_field(where, "averaged GMC vector", beat1, e1, 40, 20, 1);
    compare_field(where, "frame cost", beat1, e1, 60, 17, 0);
    compare_field(where, "four-vector cost", beat1, e1, 77, 17, 0);
    compare_field(where, "field cost", beat1, e1, 94, 17, 0);
    compare_field(where, "GMC cost", beat1, e1, 111, 17, 0);
  endfunction

  function automatic void compare_prediction(int line, int entry);
    int wrong = 0;
    for (int row = 0; row < 16; row++) begin
      logic [127:0] got = pred_pending[entry][row];
      logic [127:0] expected = pred_file[16 * line + row];
      if (got !== expected) begin
        wrong++;
        if (wrong <= 2)
          for (int i = 0; i < 16; i++)
            if (got[8 * i +: 8] !== expected[8 * i +: 8]) begin
              report_error($sformatf("%s pred row %0d sample %0d: expected %0d, got %0d (row expected %h, got %h)",
                                     mb_text(line), row, i, expected[8 * i +: 8], got[8 * i +: 8], expected, got));
              break;
            end
      end
    end
    if (wrong > 2) report_error($sformatf("%s pred: %0d rows differ in all", mb_text(line), wrong));
  endfunction

  function automatic void match_pairs();
    while (pending_count > 0 && dec_queue.size() > 0) begin
      int line = dec_queue.pop_front();
      if (line >= 0) compare_prediction(line, pending_head);
      pending_head = (pending_head + 1) % 4;
      pending_count--;
    end
  endfunction

  function automatic void take_decision(logic [127:0] beat0, logic [127:0] beat1, int first_cycle);
    logic [1:0] id = beat0[3:2];
    int index = int'(beat0[15:4]);
    int mb = index;
    int slot = -1;
    int line;
    int start;
    string where;

    // The index counts modulo 4096, so a picture of more macroblocks goes on
    // from index 0 before a new picture can start.
    if (out_slot >= 0 && !after_reset && id == picture_id[slot_picture(out_slot)]
        && out_mb + 1 < slot_mbs(out_slot) && index == (out_mb + 1) % INDEX_RANGE) begin
      slot = out_slot;
      mb = out_mb + 1;
    end else if (index == 0) begin
      start = out_slot + 1;
      if (after_reset && reset_floor > start) start = reset_floor;
      for (int s = start; s <= fed_max_slot && s < slot_count; s++)
        if (picture_id[slot_picture(s)] == id) begin
          slot = s;
          break;
        end
    end
    if (slot < 0) begin
      report_error($sformatf("decision for picture number %0d macroblock %0d is out of order (last was slot %0d macroblock %0d)",
                             id, index, out_slot, out_mb));
      dec_queue.push_back(-1);
      match_pairs();
      return;
    end
    if (forbidden[slot])
      report_error($sformatf("picture %0d (slot %0d) gave macroblock %0d, but that picture should have been discarded",
                             slot_picture(slot), slot, mb));

    line = mb_first[slot_picture(slot)] + mb;
    where = $sformatf("%s (slot %0d, dec_first at cycle %0d)", mb_text(line), slot, first_cycle);

    // A decision rests on all of its macroblock's rows and vectors.
    if (core_reset_assert < 0) begin
      int rows_needed = beats_before(CUR, slot) + 16 * (mb + 1);
      int vectors_needed = beats_before(IVEC, slot) + 4 * (mb + 1);
      if (dec_offer_fed[CUR] < rows_needed || dec_offer_fed[IVEC] < vectors_needed)
        report_error($sformatf("%s: dec_first offered when cur had taken %0d beats and ivec %0d, before its own %0d and %0d",
                               where, dec_offer_fed[CUR], dec_offer_fed[IVEC], rows_needed, vectors_needed));
    end
    compare_decision(where, beat0, beat1, line);
    mode_count[beat0[1:0]]++;
    decided_mode[slot * INDEX_RANGE + mb] = int'(beat0[1:0]);
    dec_first_at[slot * INDEX_RANGE + mb] = first_cycle;
    mbs_checked++;
    last_index = index;
    if (mb > 0 && index == 0) index_wraps++;
    if (mb >= INDEX_RANGE - 2 && (mb + 2) % INDEX_RANGE < 4)
      $display("cycle %0d: picture %0d macroblock %0d compared, index %0d", cycle, slot_picture(slot), mb, index);
    out_count[slot]++;
    out_slot = slot;
    out_mb = mb;
    after_reset = 1'b0;
    if (out_count[slot] == slot_mbs(slot))
      $display("cycle %0d: picture %0d (slot %0d) decided, %0d macroblocks", cycle, slot_picture(slot), slot, out_count[slot]);

    if (rate_slot == slot && rate_mb == mb - 1 && mb % row_mbs != 0) begin
      rate_sum += longint'(first_cycle) - longint'(rate_cycle);
      rate_count++;
    end
    rate_slot = slot;
    rate_mb = mb;
    rate_cycle = first_cycle;

    dec_queue.push_back(line);
    match_pairs();
  endfunction

  function automatic void take_prediction();
    int entry;
    if (pending_count == 4) begin
      report_error("four predictions ahead of their decisions");
      return;
    end
    entry = (pending_head + pending_count) % 4;
    for (int row = 0; row < 16; row++) pred_pending[entry][row] = pred_rows[row];
    pending_count++;
    match_pairs();
  endfunction

  function automatic void take_dec_beat();
    last_output_cycle = cycle;
    if (dec_first === 1'b1) begin
      if (dec_open) report_error("dec_first while a decision is open, with no reset in between");
      if (dec_last === 1'b1) report_error("dec_first and dec_last on one beat");
      dec_open = 1'b1;
      dec_beat0 = dec_data;
      dec_first_cycle = cycle;
    end else if (!dec_open) begin
      report_error("dec beat without dec_first");
    end else begin
      if (dec_last !== 1'b1) report_error("second dec beat without dec_last");
      dec_open = 1'b0;
      take_decision(dec_beat0, dec_data, dec_first_cycle);
    end
  endfunction

  function automatic void take_pred_beat();
    last_output_cycle = cycle;
    if (pred_first === 1'b1) begin
      if (pred_open) report_error("pred_first while a prediction is open, with no reset in between");
      pred_first_taken++;
      pred_open = 1'b1;
      pred_beat = 0;
    end else if (!pred_open) begin
      report_error("pred beat without pred_first");
      return;
    end
    pred_rows[pred_beat] = pred_data;
    if (pred_last === 1'b1) begin
      if (pred_beat != 15) report_error($sformatf("pred_last on beat %0d", pred_beat));
      else take_prediction();
      pred_open = 1'b0;
    end else if (pred_beat == 15) begin
      report_error("sixteenth pred beat without pred_last");
      pred_open = 1'b0;
    end else begin
      pred_beat++;
    end
  endfunction

  // A core reset cuts whatever is open; those macroblocks are dropped.
  function automatic void cut_open_macroblocks();
    dec_open = 1'b0;
    pred_open = 1'b0;
    dec_queue.delete();
    pending_count = 0;
    dec_first_offers = 0;
    pred_first_offers = 0;
    dec_waiting = 1'b0;
    pred_waiting = 1'b0;
    after_reset = 1'b1;
    rate_slot = -1;
  endfunction

  // Sampling, half a cycle ahead of each rising edge
  always @(negedge clk) if (!finished) sample_cycle();

  function automatic void sample_cycle();
    bit in_reset = core_reset_state != 0;

    src_fire[WIN] = src_valid[WIN] && win_ready === 1'b1;
    src_fire[CUR] = src_valid[CUR] && cur_ready === 1'b1;
    src_fire[IVEC] = src_valid[IVEC] && ivec_ready === 1'b1;
    for (int port = 0; port < 3; port++)
      if (src_fire[port] && src_slot[port] > fed_max_slot) fed_max_slot = src_slot[port];
    for (int port = 0; port < 3; port++)
      if (src_fire[port]) fed[port]++;

    // A macroblock's first cur beat waits until its buffer has streamed out
    // the macroblock two places earlier, so that one's pred_first has been taken.
    if (src_fire[CUR] && core_reset_assert < 0
        && (src_index[CUR] - beat_first[CUR][slot_picture(src_slot[CUR])]) % 16 == 0) begin
      if (pred_first_taken < cur_mbs_taken - 1)
        report_error($sformatf("cur took the first beat of macroblock %0d before pred_first of macroblock %0d was taken",
                               cur_mbs_taken, cur_mbs_taken - 2));
      cur_mbs_taken++;
    end

    // A port opens a macroblock only once every other port has taken the
    // first beat of the picture that the port is in. Checked from the
    // picture that all ports start from after a core reset.
    for (int port = 0; port < 3; port++)
      if (src_fire[port] && opens_macroblock(port, src_slot[port], src_index[port])) begin
        int mb = beat_macroblock(port, src_slot[port], src_index[port]);
        int picture_slot = (mb == 0) ? src_slot[port] - 1 : src_slot[port];
        for (int other = 0; other < 3; other++)
          if (other != port && picture_slot >= order_floor && first_taken_slot[other] < picture_slot)
            report_error($sformatf("%s took the first beat of picture %0d macroblock %0d (slot %0d) before %s took the first beat of slot %0d",
                                   port_name(port), slot_picture(src_slot[port]), mb, src_slot[port],
                                   port_name(other), picture_slot));
      end
    for (int port = 0; port < 3; port++)
      if (src_fire[port] && src_index[port] == beat_first[port][slot_picture(src_slot[port])]
          && src_slot[port] > first_taken_slot[port])
        first_taken_slot[port] = src_slot[port];

    // fences
    for (int port = 0; port < 3; port++)
      if (src_fire[port] && fence_on[port]
          && (src_slot[port] > fence_slot[port] || (src_slot[port] == fence_slot[port] && src_index[port] >= fence_index[port]))) begin
        report_error($sformatf("%s took beat %0d of picture %0d (slot %0d) %s", port_name(port),
                               src_index[port] - beat_first[port][slot_picture(src_slot[port])],
                               slot_picture(src_slot[port]), src_slot[port], fence_reason[port]));
        fence_on[port] = 1'b0;
      end

    // A serial source sends one port at a time, so a port that waits for
    // another's beats never gets them.
    if (serial_on && src_valid[serial_port] && !src_fire[serial_port]) serial_wait++;
    else serial_wait = 0;
    if (serial_wait == SERIAL_WAIT_LIMIT)
      finish_run($sformatf("serial feed: %s_ready low for %0d cycles at beat %0d of picture %0d macroblock %0d (slot %0d), with the other ports idle",
                           port_name(serial_port), SERIAL_WAIT_LIMIT,
                           src_index[serial_port] - beat_first[serial_port][slot_picture(src_slot[serial_port])],
                           slot_picture(src_slot[serial_port]),
                           beat_macroblock(serial_port, src_slot[serial_port], src_index[serial_port]),
                           src_slot[serial_port]));

    // Outputs mean nothing until the synchronized reset has reached the
    // logic, on the second clock edge with the reset port low.
    if (core_reset_edges < 2) return;

    // core reset
    if (cycle == core_reset_assert + 3) cut_open_macroblocks();
    if (in_reset && cycle >= core_reset_assert + 3 && (core_reset_state == 1 || cycle <= core_reset_release + 1)
        && {win_ready, cur_ready, ivec_ready, dec_valid, pred_valid} !== 5'b0)
      report_error($sformatf("during the core reset: ready win %b cur %b ivec %b, valid dec %b pred %b, expected all 0",
                             win_ready, cur_ready, ivec_ready, dec_valid, pred_valid));
    if (cycle == core_restart && {win_ready, cur_ready, ivec_ready} !== 3'b111)
      report_error($sformatf("first cycle after the core reset: ready win %b cur %b ivec %b, expected 111",
                             win_ready, cur_ready, ivec_ready));

    if ($isunknown({win_ready, cur_ready, ivec_ready, dec_valid, pred_valid}))
      report_error($sformatf("unknown ready or valid: win %b cur %b ivec %b dec %b pred %b",
                             win_ready, cur_ready, ivec_ready, dec_valid, pred_valid));
    if (dec_valid === 1'b1 && $isunknown({dec_first, dec_last})) report_error("dec_first or dec_last unknown");
    if (pred_valid === 1'b1 && $isunknown({pred_first, pred_last})) report_error("pred_first or pred_last unknown");

    // A beat offered and not taken stays as it is.
    if (!in_reset) begin
      if (dec_waiting && (dec_valid !== 1'b1 || {dec_first, dec_last, dec_data} !== dec_held))
        report_error("dec beat withdrawn or changed while dec_ready was low");
      if (pred_waiting && (pred_valid !== 1'b1 || {pred_first, pred_last, pred_data} !== pred_held))
        report_error("pred beat withdrawn or changed while pred_ready was low");
    end

    // A macroblock's dec_first is offered in an earlier cycle than its pred_first.
    if (pred_valid === 1'b1 && pred_first === 1'b1 && !pred_waiting) begin
      pred_first_offers++;
      if (pred_first_offers > dec_first_offers)
        report_error($sformatf("pred_first of the %0d. macroblock since reset offered before its dec_first", pred_first_offers));
    end
    if (dec_valid === 1'b1 && dec_first === 1'b1 && !dec_waiting) begin
      dec_first_offers++;
      for (int port = 0; port < 3; port++) dec_offer_fed[port] = fed[port] - int'(src_fire[port]);
    end
    dec_waiting = dec_valid === 1'b1 && !dec_ready;
    pred_waiting = pred_valid === 1'b1 && !pred_ready;
    dec_held = {dec_first, dec_last, dec_data};
    pred_held = {pred_first, pred_last, pred_data};

    if (dec_valid === 1'b1 && dec_ready) take_dec_beat();
    if (pred_valid === 1'b1 && pred_ready) take_pred_beat();

    // AXI responses only while a request is open, once the control reset has
    // reached the logic on its second control clock edge
    if (ctl_clk_en && ctl_reset_edges >= 2) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        report_error("unknown AXI ready or valid");
      if (!axi_write_busy && s_axi_bvalid === 1'b1) report_error("s_axi_bvalid with no write open");
      if (!axi_read_busy && s_axi_rvalid === 1'b1) report_error("s_axi_rvalid with no read open");
    end

    // watchdog
    if (streams_on && cycle - last_output_cycle > STALL_LIMIT)
      finish_run($sformatf("stalled: no output beat for %0d cycles", STALL_LIMIT));
    else if (cycle > cycle_budget)
      finish_run($sformatf("cycle budget of %0d exceeded", cycle_budget));
    else if (errors >= ERRORS_MAX)
      finish_run("too many errors");
  endfunction

  // AXI4-Lite master on the control clock's edges
  real ctl_drive_time = -1.0;

  task automatic ctl_sample();
    @(negedge clk);
    while (ctl_clk_en !== 1'b1) @(negedge clk);
  endtask

  task automatic ctl_drive();
    @(posedge clk);
    #(drive_delay);
    ctl_drive_time = $realtime;
  endtask

  task automatic ctl_align();
    if ($realtime != ctl_drive_time) begin
      ctl_sample();
      ctl_drive();
    end
  endtask

  task automatic ctl_idle(int edges);
    ctl_align();
    repeat (edges) begin
      ctl_sample();
      ctl_drive();
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, bit first_edge = 1'b0);
    int  aw_wait = 0;
    int  w_wait = 0;
    int  b_wait = 0;
    int  edges = 0;
    bit  aw_done = 1'b0;
    bit  w_done = 1'b0;
    bit  b_done = 1'b0;
    bit  b_held = 1'b0;
    ctl_align();
    if (random_axi && !first_edge) begin
      aw_wait = random_below(RANDOM_AXI, 4);
      w_wait = random_below(RANDOM_AXI, 4);
      b_wait = random_below(RANDOM_AXI, 5);
    end
    axi_write_busy = 1'b1;
    while (!b_done) begin
      s_axi_awvalid = !aw_done && edges >= aw_wait;
      s_axi_awaddr = address;
      s_axi_wvalid = !w_done && edges >= w_wait;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_bready = edges >= b_wait;
      ctl_sample();
      if (first_edge && edges == 0 && {s_axi_awready, s_axi_wready} !== 2'b11)
        report_error($sformatf("write to 0x%h not taken on the first control edge after the control reset (awready %b wready %b)",
                               address, s_axi_awready, s_axi_wready));
      if (s_axi_bvalid === 1'b1 && !(aw_done && w_done))
        report_error($sformatf("s_axi_bvalid before the write to 0x%h was taken", address));
      if (b_held && s_axi_bvalid !== 1'b1)
        report_error($sformatf("s_axi_bvalid of the write to 0x%h withdrawn before s_axi_bready", address));
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        b_done = 1'b1;
        if (s_axi_bresp !== 2'b00) report_error($sformatf("write to 0x%h answered with bresp %b", address, s_axi_bresp));
      end
      b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
      edges++;
      if (edges > 400) finish_run($sformatf("write to 0x%h not answered in 400 control cycles", address));
      ctl_drive();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input bit first_edge = 1'b0);
    int  ar_wait = 0;
    int  r_wait = 0;
    int  edges = 0;
    bit  ar_done = 1'b0;
    bit  r_done = 1'b0;
    bit  r_held = 1'b0;
    logic [31:0] held_data = '0;
    ctl_align();
    if (random_axi && !first_edge) begin
      ar_wait = random_below(RANDOM_AXI, 4);
      r_wait = random_below(RANDOM_AXI, 5);
    end
    axi_read_busy = 1'b1;
    data = '0;
    while (!r_done) begin
      s_axi_arvalid = !ar_done && edges >= ar_wait;
      s_axi_araddr = address;
      s_axi_rready = ar_done && edges >= r_wait;
      ctl_sample();
      if (first_edge && edges == 0 && s_axi_arready !== 1'b1)
        report_error($sformatf("read of 0x%h not taken on the first control edge after the control reset", address));
      if (s_axi_rvalid === 1'b1 && !ar_done)
        report_error($sformatf("s_axi_rvalid before the read of 0x%h was taken", address));
      if (r_held && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_data))
        report_error($sformatf("read data of 0x%h withdrawn or changed before s_axi_rready", address));
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        r_done = 1'b1;
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) report_error($sformatf("read of 0x%h answered with rresp %b", address, s_axi_rresp));
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_done = 1'b1;
      r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
      held_data = s_axi_rdata;
      edges++;
      if (edges > 400) finish_run($sformatf("read of 0x%h not answered in 400 control cycles", address));
      ctl_drive();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  // Software
  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: register 0x%h reads 0x%h, expected 0x%h (mask 0x%h)", what, address, value, expected, mask));
  endtask

  task automatic write_set(int slot, bit read_back = 1'b0);
    int base = 8 * slot_picture(slot);
    for (int i = 0; i < 8; i++) axi_write(set_address(i), set_file[base + i]);
    if (read_back)
      for (int i = 0; i < 8; i++)
        expect_register(set_address(i), set_file[base + i] & set_mask(i), 32'hFFFF_FFFF, {set_name(i), " after its write"});
  endtask

  task automatic commit();
    axi_write(REG_COMMIT, 32'h1);
  endtask

  task automatic wait_commit_clear();
    logic [31:0] value;
    int start = cycle;
    forever begin
      axi_read(REG_COMMIT, value);
      if (value[31:1] !== '0) report_error($sformatf("COMMIT reads 0x%h", value));
      if (value[0] === 1'b0) break;
      if (cycle - start > 200000) finish_run("COMMIT still set after 200000 cycles");
      ctl_idle(8);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit decided(int slot, int mb);
    return out_slot > slot || (out_slot == slot && out_mb >= mb);
  endfunction

  task automatic wait_decided(int slot, int mb, int limit);
    int start = cycle;
    while (!decided(slot, mb)) begin
      @(negedge clk);
      if (cycle - start > limit)
        finish_run($sformatf("slot %0d macroblock %0d not decided within %0d cycles", slot, mb, limit));
    end
  endtask

  task automatic expect_wait_commit(logic expected, string when);
    logic [31:0] value;
    axi_read(REG_STATUS, value);
    if (value[0] !== expected)
      report_error($sformatf("STATUS.WAIT_COMMIT reads %b %s, expected %b", value[0], when, expected));
  endtask

  task automatic expect_outside(logic expected, string when);
    logic [31:0] value;
    axi_read(REG_STATUS, value);
    if (value[1] !== expected)
      report_error($sformatf("STATUS.TILE_OUTSIDE reads %b %s, expected %b", value[1], when, expected));
  endtask

  // A write without byte 0 or with bit 1 low leaves TILE_OUTSIDE set, and
  // only a 1 in bit 1 clears it.
  task automatic clear_outside();
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1110);
    expect_outside(1'b1, "after a write of STATUS without byte 0");
    axi_write(REG_STATUS, 32'hFFFF_FFFD);
    expect_outside(1'b1, "after a write of 0 to bit 1 of STATUS");
    axi_write(REG_STATUS, 32'h0000_0002);
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after TILE_OUTSIDE was cleared");
  endtask

  // Control reset: ctl_rst_n low for some control cycles with no transfer open,
  // then a read and a write of PICTURE on the first control edge after the
  // synchronized reset ends. The read must return the reset value.
  task automatic control_reset(logic [31:0] picture_value);
    logic [31:0] value;
    ctl_align();
    ctl_rst_n = 1'b0;
    for (int k = 1; k <= CTL_RESET_EDGES + 2; k++) begin
      ctl_sample();
      if (k >= 4 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        report_error($sformatf("during the control reset: awready %b wready %b arready %b bvalid %b rvalid %b, expected all 0",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      ctl_drive();
      if (k == CTL_RESET_EDGES) ctl_rst_n = 1'b1;
    end
    fork
      axi_write(REG_PICTURE, picture_value, 4'hF, 1'b1);
      axi_read(REG_PICTURE, value, 1'b1);
    join
    if (value !== PICTURE_RESET)
      report_error($sformatf("first read after the control reset: PICTURE reads 0x%h, expected the reset value 0x%h",
                             value, PICTURE_RESET));
    expect_register(REG_PICTURE, picture_value & set_mask(0), 32'hFFFF_FFFF, "PICTURE written on the first control edge");
    expect_identity("after the control reset");
  endtask

  task automatic expect_reset_values(string when);
    expect_register(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, {"COMMIT ", when});
    expect_register(REG_LAMBDA, 32'h0, 32'hFFFF_FFFF, {"LAMBDA ", when});
    for (int i = 2; i < 8; i++) expect_register(set_address(i), 32'h0, 32'hFFFF_FFFF, {set_name(i), " ", when});
  endtask

  // Identity: ID with the level's revision, and CONFIG with the row width
  // that the power-on read finds, LOW_POWER and no other bit
  function automatic logic [31:0] config_value();
    return {27'd0, 1'(EXPECTED_LOW_POWER), 4'(row_width)};
  endfunction

  task automatic expect_identity(string when);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", when});
    expect_register(REG_CONFIG, config_value(), 32'hFFFF_FFFF, {"CONFIG ", when});
  endtask

  task automatic expect_identity_after_core_reset();
    core_resets_identified++;
    expect_identity($sformatf("after core reset %0d", core_resets_done));
  endtask

  // The first reads after power-on, which also learn the row width
  task automatic learn_identity(string when);
    logic [31:0] value;
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", when});
    axi_read(REG_CONFIG, value);
    row_width = int'(value[3:0]);
    if (value !== config_value() || (row_width != 4 && row_width != 8))
      report_error($sformatf("CONFIG %s reads 0x%h, expected ROW_WIDTH 4 or 8, LOW_POWER %0d and no other bit",
                             when, value, EXPECTED_LOW_POWER));
  endtask

  // Power-on. The identity is read while the resets settle, in the 16 cycles
  // that the bench waits anyway, so a run without random AXI waits keeps its
  // cycles.
  task automatic power_on();
    int released;
    if (EXPECTED_REVISION < 0 || EXPECTED_REVISION > 255 || EXPECTED_LOW_POWER < 0 || EXPECTED_LOW_POWER > 1)
      finish_run($sformatf("bench defines EXPECT_REVISION=%0d EXPECT_LOW_POWER=%0d do not fit their fields",
                           EXPECTED_REVISION, EXPECTED_LOW_POWER));
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    released = cycle;
    learn_identity("after the power-on reset");
    while (cycle < released + 16) begin
      @(posedge clk);
      #(drive_delay);
    end
    test_mode_reset();
  endtask

  // In test mode the reset ports act on the next edge. Test mode ends only
  // after the synchronizers have seen the release, or the core resets again.
  task automatic test_mode_reset();
    test_mode = 1'b1;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if ({win_ready, cur_ready, ivec_ready, s_axi_arready} !== 4'b0)
      report_error($sformatf("test mode, two edges into the resets: ready win %b cur %b ivec %b arready %b, expected all 0",
                             win_ready, cur_ready, ivec_ready, s_axi_arready));
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    @(negedge clk);
    if ({win_ready, cur_ready, ivec_ready} !== 3'b111)
      report_error($sformatf("test mode, first cycle after the core reset: ready win %b cur %b ivec %b, expected 111",
                             win_ready, cur_ready, ivec_ready));
    @(negedge clk);
    if (s_axi_arready !== 1'b1) report_error("test mode: s_axi_arready low two cycles after the control reset");
    repeat (2) @(posedge clk);
    #(drive_delay);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    #(drive_delay);
  endtask

  // Power-on ends with the test-mode reset, after which the identity is
  // read again
  task automatic identify();
    expect_identity("after the test-mode reset");
    $display("FIGURE row_width %0d", row_width);
    expect_register(REG_PICTURE, PICTURE_RESET, 32'hFFFF_FFFF, "PICTURE after power-on");
    expect_register(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after power-on");
    expect_reset_values("after power-on");
  endtask

  // Case loading
  function automatic bit file_exists(string name);
    int fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string dir = {"tests/cases/", case_name, "/"};
    string names [9] = '{"win.hex", "cur.hex", "ivec.hex", "dec.hex", "pred.hex", "pictures.hex", "sets.hex", "counts.hex",
                         "outside.hex"};
    int totals [3];
    int mbs_total;
    int row_beats;

    foreach (names[i])
      if (!file_exists({dir, names[i]})) begin
        finish_run({"case file ", dir, names[i], " not found"});
        return;
      end
    $readmemh({dir, "win.hex"}, win_file);
    $readmemh({dir, "cur.hex"}, cur_file);
    $readmemh({dir, "ivec.hex"}, ivec_file);
    $readmemh({dir, "dec.hex"}, dec_file);
    $readmemh({dir, "pred.hex"}, pred_file);
    $readmemh({dir, "pictures.hex"}, picture_file);
    $readmemh({dir, "sets.hex"}, set_file);
    $readmemh({dir, "counts.hex"}, count_file);
    $readmemh({dir, "outside.hex"}, outside_file);

    pictures = int'(count_file[0]);
    totals[WIN] = int'(count_file[1]);
    totals[CUR] = int'(count_file[2]);
    totals[IVEC] = int'(count_file[3]);
    mbs_total = int'(count_file[4]);
    row_mbs = int'(count_file[5]);
    if (pictures < 1 || pictures > PICTURE_LINES || row_mbs < 1 || totals[WIN] > WIN_LINES
        || totals[CUR] > CUR_LINES || totals[IVEC] > IVEC_LINES || mbs_total > MB_LINES)
    begin
      finish_run($sformatf("case %s does not fit the bench: %0d pictures, %0d/%0d/%0d beats, %0d macroblocks",
                           case_name, pictures, totals[WIN], totals[CUR], totals[IVEC], mbs_total));
      return;
    end

    for (int p = 0; p < pictures; p++) begin
      beat_first[WIN][p] = int'(picture_file[p][127:96]);
      beat_first[CUR][p] = int'(picture_file[p][95:64]);
      beat_first[IVEC][p] = int'(picture_file[p][63:32]);
      mb_first[p] = int'(picture_file[p][31:16]);
      mb_count[p] = int'(picture_file[p][15:0]);
      picture_outside[p] = outside_file[p] == 4'd1;
      if (outside_file[p] > 4'd1)
        report_error($sformatf("case %s picture %0d: outside flag %0d is neither 0 nor 1", case_name, p, outside_file[p]));
    end
    for (int p = 0; p < pictures; p++)
      for (int port = 0; port < 3; port++)
        beat_end[port][p] = (p + 1 < pictures) ? beat_first[port][p + 1] : totals[port];

    // The bench leans on these properties of the streams, so they are checked once.
    for (int p = 0; p < pictures; p++) begin
      picture_id[p] = cur_file[beat_first[CUR][p]][130:129];
      row_beats = 576 + (row_mbs - 1) * 128;
      if (mb_count[p] < 1 || mb_count[p] % row_mbs != 0
          || mb_first[p] != ((p == 0) ? 0 : mb_first[p - 1] + mb_count[p - 1])
          || beat_end[CUR][p] - beat_first[CUR][p] != 16 * mb_count[p]
          || beat_end[IVEC][p] - beat_first[IVEC][p] != 4 * mb_count[p]
          || beat_end[WIN][p] - beat_first[WIN][p] != row_beats * mb_count[p] / row_mbs)
        report_error($sformatf("case %s picture %0d: beat or macroblock counts do not fit the stream formats", case_name, p));
      for (int i = beat_first[WIN][p]; i < beat_end[WIN][p]; i++) begin
        int offset = (i - beat_first[WIN][p]) % row_beats;
        int kind = (offset < 64) ? 1 : (offset < 576) ? 2 : ((offset - 576) % 128 < 64) ? 1 : 0;
        if (win_file[i][260:259] !== picture_id[p] || win_file[i][258] !== (i == beat_first[WIN][p])
            || win_file[i][257:256] !== 2'(kind)) begin
          report_error($sformatf("case %s win line %0d: picture number, first flag or kind not as expected", case_name, i));
          break;
        end
      end
      for (int i = beat_first[CUR][p]; i < beat_end[CUR][p]; i++)
        if (cur_file[i][130:129] !== picture_id[p] || cur_file[i][128] !== (i == beat_first[CUR][p])) begin
          report_error($sformatf("case %s cur line %0d: picture number or first flag not as expected", case_name, i));
          break;
        end
      for (int i = beat_first[IVEC][p]; i < beat_end[IVEC][p]; i++)
        if (ivec_file[i][66:65] !== picture_id[p] || ivec_file[i][64] !== (i == beat_first[IVEC][p])) begin
          report_error($sformatf("case %s ivec line %0d: picture number or first flag not as expected", case_name, i));
          break;
        end
      for (int m = 0; m < mb_count[p]; m++)
        if (dec_file[2 * (mb_first[p] + m)][15:2] !== {12'(m), picture_id[p]}) begin
          report_error($sformatf("case %s picture %0d: dec line of macroblock %0d names another macroblock", case_name, p, m));
          break;
        end
    end
    $display("case %s: %0d pictures, %0d macroblocks, %0d a row", case_name, pictures, mbs_total, row_mbs);
  endtask

  // Slots whose picture numbers follow on modulo 4, as a wrapped feed needs
  task automatic check_wrap();
    for (int p = 0; p < pictures; p++)
      if (picture_id[(p + 1) % pictures] !== 2'(picture_id[p] + 1))
        finish_run($sformatf("case %s cannot be fed round again: picture numbers do not follow on", case_name));
  endtask

  task automatic start_streams();
    last_output_cycle = cycle;
    streams_on = 1'b1;
  endtask

  task automatic wait_for_end();
    bit done = 1'b0;
    while (!done) begin
      @(negedge clk);
      done = 1'b1;
      for (int port = 0; port < 3; port++)
        if (src_slot[port] < slot_count) done = 1'b0;
      for (int slot = 0; slot < slot_count; slot++)
        if (required[slot] && out_count[slot] < slot_mbs(slot)) done = 1'b0;
    end
    wait_cycles(400);
  endtask

  // Runs

  // The first picture that leaves its tiles waits at win until the pictures
  // before it are decided, so TILE_OUTSIDE reads 0 just before it and 1 after.
  task automatic run_plain();
    int outside_first = -1;
    bit outside_any = 1'b0;
    slot_count = pictures;
    for (int s = 0; s < slot_count; s++) begin
      required[s] = 1'b1;
      if (picture_outside[slot_picture(s)]) begin
        outside_any = 1'b1;
        if (outside_first < 0) outside_first = s;
      end
    end
    if (outside_first > 0) begin
      hold_slot[WIN] = outside_first;
      hold_index[WIN] = beat_first[WIN][slot_picture(outside_first)];
      hold_on[WIN] = 1'b1;
    end

    write_set(0, 1'b1);
    commit();
    start_streams();
    for (int s = 1; s < slot_count; s++) begin
      wait_commit_clear();
      write_set(s);
      commit();
      if (s == outside_first) begin
        wait_decided(s - 1, slot_mbs(s - 1) - 1, 200000);
        expect_outside(1'b0, $sformatf("before picture %0d, the first that leaves its tiles", slot_picture(s)));
        hold_on[WIN] = 1'b0;
      end
    end
    wait_decided(0, 0, 200000);
    expect_wait_commit(1'b0, "once the first picture runs");
    wait_for_end();
    expect_register(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT at the end");
    expect_outside(outside_any, "at the end");
    if (outside_any) clear_outside();
  endtask

  task automatic run_sets();
    int s1 = 8 * 1;
    int s3 = 8 * 3;
    bit same = 1'b1;
    bit differs = 1'b0;
    if (pictures != 4) finish_run("the sets run needs four pictures");
    for (int i = 0; i < 8; i++) begin
      if ((set_file[s1 + i] & set_mask(i)) !== (set_file[8 * 2 + i] & set_mask(i))) same = 1'b0;
      if ((set_file[s1 + i] & set_mask(i)) !== (set_file[s3 + i] & set_mask(i))) differs = 1'b1;
    end
    if (!same) report_error("case sets: picture 2 must use the set of picture 1");
    if (!differs) report_error("case sets: picture 3 must use a set other than picture 1's");
    slot_count = 4;
    for (int s = 0; s < 4; s++) required[s] = 1'b1;

    // register map
    expect_register(12'h018, 32'h0, 32'hFFFF_FFFF, "unmapped 0x018");
    expect_register(12'h03C, 32'h0, 32'hFFFF_FFFF, "unmapped 0x03C");
    expect_register(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFC");
    axi_write(12'h018, 32'hFFFF_FFFF);
    expect_register(12'h018, 32'h0, 32'hFFFF_FFFF, "unmapped 0x018 after a write");
    axi_write(REG_PICTURE, 32'hFFFF_FFFF, 4'b0001);
    expect_register(REG_PICTURE, 32'h0000_11FF, 32'hFFFF_FFFF, "PICTURE after a write of byte 0");
    axi_write(REG_PICTURE, 32'h0000_0000, 4'b0010);
    expect_register(REG_PICTURE, 32'h0000_00FF, 32'hFFFF_FFFF, "PICTURE after a write of byte 1");
    axi_write(12'h017, 32'h0000_00A5);
    expect_register(12'h016, 32'h0000_00A5, 32'hFFFF_FFFF, "LAMBDA through address bits 1:0");

    // a committed set cannot change before it is copied
    write_set(0, 1'b1);
    commit();
    for (int i = 0; i < 8; i++) axi_write(set_address(i), ~set_file[i]);
    for (int i = 0; i < 8; i++)
      expect_register(set_address(i), set_file[i] & set_mask(i), 32'hFFFF_FFFF, {set_name(i), " written while COMMIT was 1"});
    expect_register(REG_COMMIT, 32'h1, 32'hFFFF_FFFF, "COMMIT before the first picture");

    start_streams();
    wait_commit_clear();
    write_set(1);
    commit();
    wait_commit_clear();

    // Picture 1 runs. Write picture 3's set, lose it in a control reset, and
    // write half of it again: picture 2 starts in between without COMMIT.
    write_set(3);
    expect_register(REG_LAMBDA, set_file[s3 + 1] & set_mask(1), 32'hFFFF_FFFF, "LAMBDA before the control reset");
    control_reset(set_file[s3]);
    expect_reset_values("after the control reset");
    for (int i = 1; i < 4; i++) axi_write(set_address(i), set_file[s3 + i]);
    if (out_count[1] >= slot_mbs(1))
      report_error("picture 1 was fully decided before half of the next set was written, so the start of picture 2 did not fall between the writes");
    wait_decided(2, 0, 100000);
    expect_register(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT after picture 2 started");
    for (int i = 4; i < 8; i++) axi_write(set_address(i), set_file[s3 + i]);
    for (int i = 0; i < 8; i++)
      expect_register(set_address(i), set_file[s3 + i] & set_mask(i), 32'hFFFF_FFFF, {set_name(i), " of picture 3"});
    commit();
    wait_commit_clear();
    wait_for_end();
  endtask

  task automatic run_ctl_reset();
    slot_count = pictures;
    for (int s = 0; s < slot_count; s++) required[s] = 1'b1;
    if (pictures < 3) finish_run("the control reset run needs three pictures");
    write_set(0, 1'b1);
    commit();
    start_streams();
    wait_commit_clear();
    write_set(1);
    commit();
    wait_commit_clear();
    write_set(2);
    commit();

    // transfers up to the reset
    wait_decided(1, 1, 100000);
    expect_identity("before the control reset");
    expect_register(REG_COMMIT, 32'h1, 32'hFFFF_FFFF, "COMMIT before the control reset");
    expect_register(REG_PICTURE, set_file[16] & set_mask(0), 32'hFFFF_FFFF, "PICTURE before the control reset");
    expect_wait_commit(1'b0, "before the control reset");
    if (out_count[1] >= slot_mbs(1) || out_slot != 1)
      report_error("the control reset did not fall in the middle of picture 1");
    control_reset(set_file[16]);
    expect_reset_values("after the control reset");
    expect_wait_commit(1'b0, "after the control reset");

    // software sets up again
    write_set(2);
    commit();
    for (int s = 3; s < slot_count; s++) begin
      wait_commit_clear();
      write_set(s);
      commit();
    end
    wait_for_end();
  endtask

  // Hold the vectors of one macroblock until the window fill of the next has
  // waited 200 cycles at its strip or window load.
  task automatic late_vectors(int slot, int mb);
    int pic = slot_picture(slot);
    int target = beat_first[WIN][pic] + win_offset(mb + 1) + 64;
    int start;
    int waited = 0;
    hold_slot[IVEC] = slot;
    hold_index[IVEC] = beat_first[IVEC][pic] + 4 * mb;
    hold_on[IVEC] = 1'b1;
    wait_decided(slot, mb - 1, 100000);
    start = cycle;
    while (waited < 200) begin
      @(negedge clk);
      if (src_slot[WIN] > slot || (src_slot[WIN] == slot && src_index[WIN] > target)) begin
        report_error($sformatf("picture %0d: win took fill beat %0d of macroblock %0d (line %0d, kind %0d) while the vectors of macroblock %0d were held",
                               pic, src_index[WIN] - 1 - target, mb + 1, src_index[WIN] - 1,
                               win_file[src_index[WIN] - 1][257:256], mb));
        break;
      end
      if (src_slot[WIN] == slot && src_index[WIN] == target && src_valid[WIN] && win_ready === 1'b0) waited++;
      if (cycle - start > 5000) begin
        report_error($sformatf("picture %0d: win did not reach the fill of macroblock %0d", pic, mb + 1));
        break;
      end
    end
    if (src_slot[IVEC] != slot || src_index[IVEC] != hold_index[IVEC] || src_valid[IVEC])
      report_error("the vector stream was not held where it should be");
    hold_on[IVEC] = 1'b0;
    $display("cycle %0d: picture %0d macroblock %0d: vectors held %0d cycles after the previous decision, win waited %0d cycles",
             cycle, pic, mb, cycle - start, waited);
  endtask

  // Core reset: one in mid-traffic, one where cur has taken the next
  // picture's first beat and ivec has not. After each, the pictures realign,
  // the first one is discarded for want of a commit, and the next one runs.
  // Two more follow with win and then cur a picture behind (realign_reset).
  task automatic wait_resumed_picture(int slot);
    int start = cycle;
    int last = beat_end[IVEC][slot_picture(slot)] - 1;
    while (!(src_slot[WIN] > slot && src_slot[CUR] > slot && src_slot[IVEC] == slot
             && src_index[IVEC] == last && !src_valid[IVEC])) begin
      @(negedge clk);
      if (cycle - start > 20000)
        finish_run($sformatf("the beats of slot %0d were not all taken after the core reset", slot));
    end
  endtask

  // Core reset with the streams idle, after which one port resumes at a
  // picture numbered 3 and the other two at the next one, numbered 0. Only the
  // late port may drop its picture, because 0 follows 3 modulo 4. The next
  // picture then starts on the set committed before the reset.
  task automatic realign_reset(int late_port);
    string late = (late_port == WIN) ? "win" : (late_port == CUR) ? "cur" : "ivec";
    int done = core_resets_done;
    int late_slot = slot_count;
    while (picture_id[slot_picture(late_slot)] != 2'd3) late_slot++;
    if (late_slot + 3 > SLOTS) finish_run("no slots left for the realignment after a core reset");
    wait_commit_clear();
    write_set(late_slot + 1);
    commit();

    for (int port = 0; port < 3; port++) forced_slot[port] = (port == late_port) ? late_slot : late_slot + 1;
    forbidden[late_slot] = 1'b1;
    required[late_slot + 1] = 1'b1;
    required[late_slot + 2] = 1'b1;
    slot_count = late_slot + 3;
    resume_forced = 1'b1;
    core_reset_request = 1'b1;
    while (core_resets_done == done) @(negedge clk);
    resume_forced = 1'b0;
    $display("cycle %0d: core reset at cycle %0d; %s resumes at slot %0d (picture number %0d), the others at slot %0d (%0d)",
             cycle, core_reset_assert, late, late_slot, picture_id[slot_picture(late_slot)],
             late_slot + 1, picture_id[slot_picture(late_slot + 1)]);
    expect_wait_commit(1'b1, {"after the core reset with ", late, " a picture behind"});
    expect_identity_after_core_reset();

    wait_decided(late_slot + 1, 0, 100000);
    if (out_count[late_slot + 1] == 0)
      finish_run($sformatf("slot %0d (picture number %0d) was dropped after the core reset with %s a picture behind",
                           late_slot + 1, picture_id[slot_picture(late_slot + 1)], late));
    expect_wait_commit(1'b0, {"once the picture after ", late, "'s late one runs"});
    wait_commit_clear();
    write_set(late_slot + 2);
    commit();
    wait_for_end();
  endtask

  task automatic run_core_reset();
    int x;
    int y;
    int start;
    logic [31:0] value;
    check_wrap();
    slot_count = SLOTS;
    required[0] = 1'b1;
    expect_wait_commit(1'b1, "after power-on");
    write_set(0, 1'b1);
    commit();
    start_streams();
    wait_commit_clear();
    write_set(1);
    commit();
    wait_commit_clear();

    // first reset, with every stream busy
    wait_decided(1, 1, 100000);
    start = cycle;
    do @(negedge clk);
    while (!(win_valid && cur_valid && ivec_valid && (dec_valid === 1'b1 || pred_valid === 1'b1)) && cycle - start < 2000);
    hold_after_reset = 1'b1;
    core_reset_request = 1'b1;
    while (core_resets_done < 1) @(negedge clk);
    x = resume_max;
    for (int s = 2; s <= x; s++) forbidden[s] = 1'b1;
    required[x + 1] = 1'b1;
    $display("cycle %0d: core reset at cycle %0d; win resumes at slot %0d, cur at %0d, ivec at %0d",
             cycle, core_reset_assert, resume_slot[WIN], resume_slot[CUR], resume_slot[IVEC]);
    expect_wait_commit(1'b1, "after the first core reset");
    expect_identity_after_core_reset();
    wait_resumed_picture(x);
    expect_wait_commit(1'b1, "while the first picture after the core reset is discarded");
    if (out_slot > 1) report_error("a picture ran after the core reset before software committed");
    write_set(x + 1);
    commit();
    hold_slot[IVEC] = x + 3;
    hold_index[IVEC] = beat_first[IVEC][slot_picture(x + 3)];
    wait_decided(x + 1, 0, 100000);
    expect_wait_commit(1'b0, "once a picture runs after the commit");
    wait_commit_clear();
    write_set(x + 2);
    commit();
    wait_commit_clear();

    // second reset, at the picture boundary
    start = cycle;
    while (!(src_slot[CUR] > x + 3 || (src_slot[CUR] == x + 3 && src_index[CUR] > beat_first[CUR][slot_picture(x + 3)]))) begin
      @(negedge clk);
      if (cycle - start > 50000) finish_run("cur never took the first beat of the picture after the second core reset's");
    end
    if (!(src_slot[IVEC] == x + 3 && src_index[IVEC] == hold_index[IVEC]))
      report_error("ivec is not held at the first beat of the next picture");
    hold_after_reset = 1'b1;
    core_reset_request = 1'b1;
    while (core_resets_done < 2) @(negedge clk);
    y = resume_max;
    $display("cycle %0d: core reset at cycle %0d; win resumes at slot %0d, cur at %0d, ivec at %0d",
             cycle, core_reset_assert, resume_slot[WIN], resume_slot[CUR], resume_slot[IVEC]);
    if (resume_slot[CUR] != x + 4 || resume_slot[IVEC] != x + 3)
      report_error("the second core reset did not fall between the first beats of cur and ivec");
    for (int s = x + 3; s <= y; s++) forbidden[s] = 1'b1;
    required[y + 1] = 1'b1;
    slot_count = y + 2;
    expect_wait_commit(1'b1, "after the second core reset");
    expect_identity_after_core_reset();
    wait_resumed_picture(y);
    expect_wait_commit(1'b1, "while the first picture after the second core reset is discarded");
    write_set(y + 1);
    commit();
    hold_on[IVEC] = 1'b0;
    wait_decided(y + 1, 0, 100000);
    expect_wait_commit(1'b0, "once a picture runs after the second commit");
    axi_read(REG_COMMIT, value);
    if (value !== 32'h0) report_error($sformatf("COMMIT reads 0x%h once the picture runs", value));
    wait_for_end();

    // resets with one stream behind
    realign_reset(WIN);
    realign_reset(CUR);
  endtask

  // Late streams, serial ports and window rate

  // Every macroblock of a slot decided, with its prediction matched
  function automatic bit outputs_done(int slot);
    return out_count[slot] == slot_mbs(slot) && dec_queue.size() == 0 && !dec_open && !pred_open;
  endfunction

  task automatic wait_outputs_done(int slot, int limit);
    int start = cycle;
    while (!outputs_done(slot)) begin
      @(negedge clk);
      if (cycle - start > limit)
        finish_run($sformatf("slot %0d did not give all its outputs within %0d cycles", slot, limit));
    end
  endtask

  // A port must take the first beats of a slot within a number of cycles
  task automatic expect_taken(int port, int slot, int count, int limit, string when);
    int start = cycle;
    while (beats_taken(port, slot) < count && cycle - start < limit) @(negedge clk);
    if (beats_taken(port, slot) < count)
      report_error($sformatf("%s took %0d of the first %0d beats of picture %0d (slot %0d) in %0d cycles, %s",
                             port_name(port), beats_taken(port, slot), count, slot_picture(slot), slot, limit, when));
    else
      $display("cycle %0d: %s took the first %0d beats of picture %0d (slot %0d), %s",
               cycle, port_name(port), count, slot_picture(slot), slot, when);
  endtask

  task automatic hold_port(int port, int slot, int index);
    hold_slot[port] = slot;
    hold_index[port] = index;
    hold_on[port] = 1'b1;
  endtask

  // One slot alone at full rate with dec_ready (sink 0) or pred_ready (sink
  // 1) low for HOLD_CYCLES from its first beats. Every port waits at the
  // first beat of the next slot until this one has given all its outputs.
  task automatic held_output(int slot, int sink);
    string held = (sink == 0) ? "dec_ready" : "pred_ready";
    if (slot == 0) begin
      write_set(0, 1'b1);
    end else begin
      wait_commit_clear();
      write_set(slot);
    end
    commit();
    for (int port = 0; port < 3; port++) hold_port(port, slot + 1, beat_first[port][slot_picture(slot + 1)]);
    sink_low_until[sink] = cycle + HOLD_CYCLES;
    $display("cycle %0d: picture %0d offered at full rate, %s low until cycle %0d", cycle, slot_picture(slot), held,
             sink_low_until[sink]);
    start_streams();
    while (!outputs_done(slot) && cycle < sink_low_until[sink] + HOLD_CYCLES) @(negedge clk);

    // A picture that never ends leaves the block busy, so a core reset
    // clears it for the next, whose beats wait until it is committed.
    if (!outputs_done(slot)) begin
      int done = core_resets_done;
      report_error($sformatf("picture %0d gave %0d of its %0d decisions and not all its predictions in %0d cycles with %s held; core reset before the next picture",
                             slot_picture(slot), out_count[slot], slot_mbs(slot), 2 * HOLD_CYCLES, held), 1'b1);
      for (int port = 0; port < 3; port++) resume_paused[port] = 1'b1;
      core_reset_request = 1'b1;
      while (core_resets_done == done) @(negedge clk);
      for (int port = 0; port < 3; port++) resume_paused[port] = 1'b0;
      expect_identity_after_core_reset();
    end
  endtask

  // win stops after strip beat 10 of a macroblock for STRIP_HOLD_CYCLES,
  // longer than the passes of a macroblock, while the other ports and the
  // sinks go on at full rate
  task automatic held_strip(int slot, int mb);
    int pic = slot_picture(slot);
    int strip_first = beat_first[WIN][pic] + win_offset(mb) + 64;
    int index = strip_first + STRIP_HOLD_BEAT;
    int start = cycle;
    hold_port(WIN, slot, index);
    while (!(src_slot[WIN] == slot && src_index[WIN] == index)) begin
      @(negedge clk);
      if (cycle - start > 50000)
        finish_run($sformatf("picture %0d: win did not reach strip beat %0d of macroblock %0d", pic, STRIP_HOLD_BEAT, mb));
    end

    // The hold is the source's own, so a beat offered or taken meanwhile is
    // a fault of the bench.
    start = cycle;
    while (cycle - start < STRIP_HOLD_CYCLES) begin
      @(negedge clk);
      if (win_valid !== 1'b0 || src_slot[WIN] != slot || src_index[WIN] != index) begin
        report_error($sformatf("picture %0d: win %s strip beat %0d of macroblock %0d %0d cycles into its hold",
                               pic, (src_index[WIN] != index) ? "took" : "offered", src_index[WIN] - strip_first,
                               mb, cycle - start));
        break;
      end
    end
    hold_on[WIN] = 1'b0;
    $display("cycle %0d: picture %0d macroblock %0d: win held at strip beat %0d for %0d cycles, %0d macroblocks of the picture decided",
             cycle, pic, mb, STRIP_HOLD_BEAT, cycle - start, out_count[slot]);
  endtask

  // Slot 0 with pred_ready held, slot 1 with dec_ready held, then slots 2
  // and 3 at full rate, each with one macroblock's vectors held back. Slot 4
  // feeds picture 0 again with its strips of the second and third columns
  // held.
  task automatic run_late_streams();
    bit fits = pictures == 4 && row_mbs >= 3;
    for (int p = 0; p < pictures; p++)
      if (mb_count[p] < 2 * row_mbs) fits = 1'b0;
    if (!fits) finish_run("the late streams run needs four pictures of at least two rows of three macroblocks");
    check_wrap();
    slot_count = 4;
    for (int s = 0; s < slot_count; s++) required[s] = 1'b1;

    // held outputs
    held_output(0, 1);
    held_output(1, 0);

    // late vectors
    wait_commit_clear();
    write_set(2);
    commit();
    for (int port = 0; port < 3; port++) hold_on[port] = 1'b0;
    fork
      begin
        wait_commit_clear();
        write_set(3);
        commit();
      end
      begin
        late_vectors(2, 1);
        late_vectors(3, row_mbs - 1);
      end
    join
    wait_for_end();

    // held strips
    wait_commit_clear();
    write_set(4);
    commit();
    required[4] = 1'b1;
    slot_count = 5;
    held_strip(4, 1);
    held_strip(4, 2);
    wait_for_end();
  endtask

  // cur and ivec wait at the first beat of a slot while win goes on into it.
  // Once the slot before has given its outputs, win must take the first
  // macroblock and then wait for the others. Where the slot has more
  // macroblocks, cur goes on alone and must take its first macroblock too.
  task automatic window_ahead(int slot);
    int pic = slot_picture(slot);
    int first_mb = (mb_count[pic] > 1) ? win_offset(1) : beat_end[WIN][pic] - beat_first[WIN][pic];
    wait_outputs_done(slot - 1, 50000);
    expect_taken(WIN, slot, first_mb, 1000, "while cur and ivec waited at its first beat");
    wait_cycles(500);
    if (mb_count[pic] > 1) begin
      hold_on[CUR] = 1'b0;
      expect_taken(CUR, slot, 16, 500, "while ivec waited at its first beat");
      wait_cycles(300);
    end
    hold_on[CUR] = 1'b0;
    hold_on[IVEC] = 1'b0;
  endtask

  // Software for the pictures that run in turn
  task automatic commit_sets(int first, int last);
    for (int s = first; s <= last; s++) begin
      wait_commit_clear();
      write_set(s);
      commit();
    end
  endtask

  // Three parts on the serial case (pictures of 1, 3, 1 and 2 macroblocks,
  // fed round three times). Slots 1 and 2: win runs ahead into the next
  // picture. Slots 3 to 5: a core reset with win a picture ahead, after which
  // the sources go on from where they stood and slot 5 is the first picture
  // that all ports share. Slots 8 to 11: a serial source, which sends a
  // macroblock's win beats, then its cur beats, then its ivec beats.
  task automatic run_serial_ports();
    int done;
    check_wrap();
    if (pictures != 4 || row_mbs != 1 || mb_count[1] < 2 || mb_count[2] != 1 || mb_count[3] != 2
        || mb_count[0] != 1)
      finish_run("the serial ports run needs pictures of 1, at least 2, 1 and 2 macroblocks, one macroblock wide");
    slot_count = 12;
    for (int s = 0; s < slot_count; s++) required[s] = 1'b1;
    required[3] = 1'b0;
    required[4] = 1'b0;
    forbidden[4] = 1'b1;

    // win ahead
    hold_port(CUR, 1, beat_first[CUR][slot_picture(1)]);
    hold_port(IVEC, 1, beat_first[IVEC][slot_picture(1)]);
    write_set(0, 1'b1);
    commit();
    start_streams();
    fork
      commit_sets(1, 3);
      begin
        window_ahead(1);
        hold_port(CUR, 2, beat_first[CUR][slot_picture(2)]);
        hold_port(IVEC, 2, beat_first[IVEC][slot_picture(2)]);
        window_ahead(2);

        // Core reset with win a picture ahead. Macroblock 1 of slot 3 lacks
        // its last row and vector, so win takes the next picture's tile and
        // must wait at its window load.
        hold_port(CUR, 3, beat_end[CUR][slot_picture(3)] - 1);
        hold_port(IVEC, 3, beat_end[IVEC][slot_picture(3)] - 1);
      end
    join
    fence_slot[WIN] = 4;
    fence_index[WIN] = beat_first[WIN][slot_picture(4)] + 64;
    fence_reason[WIN] = "while macroblock 1 of slot 3 lacked its last row and vector";
    fence_on[WIN] = 1'b1;
    wait_decided(3, 0, 50000);
    while (dec_queue.size() != 0) @(negedge clk);
    expect_taken(WIN, 4, 64, 2000, "while cur and ivec waited at the last beats of slot 3");
    wait_cycles(300);
    fence_on[WIN] = 1'b0;

    done = core_resets_done;
    resume_here = 1'b1;
    resume_paused[CUR] = 1'b1;
    resume_paused[IVEC] = 1'b1;
    core_reset_request = 1'b1;
    while (core_resets_done == done) @(negedge clk);
    resume_here = 1'b0;
    resume_paused[CUR] = 1'b0;
    resume_paused[IVEC] = 1'b0;
    $display("cycle %0d: core reset at cycle %0d; win goes on at beat %0d of slot %0d, cur at beat %0d and ivec at beat %0d of slot %0d",
             cycle, core_reset_assert, resume_index[WIN] - beat_first[WIN][slot_picture(resume_slot[WIN])], resume_slot[WIN],
             resume_index[CUR] - beat_first[CUR][slot_picture(resume_slot[CUR])],
             resume_index[IVEC] - beat_first[IVEC][slot_picture(resume_slot[IVEC])], resume_slot[CUR]);
    if (resume_slot[WIN] != 4 || resume_slot[CUR] != 3 || resume_slot[IVEC] != 3 || order_floor != 5)
      report_error("the core reset did not fall with win in slot 4 and cur and ivec in slot 3");
    expect_wait_commit(1'b1, "after the core reset with win a picture ahead");
    expect_identity_after_core_reset();
    write_set(5);
    commit();
    expect_taken(WIN, 5, win_offset(1), 3000, "after the core reset, with cur and ivec idle");
    wait_cycles(300);
    hold_on[CUR] = 1'b0;
    hold_on[IVEC] = 1'b0;
    wait_decided(5, 0, 50000);
    expect_wait_commit(1'b0, "once slot 5 runs");
    commit_sets(6, 7);

    // serial source
    for (int port = 0; port < 3; port++) hold_port(port, 8, beat_first[port][slot_picture(8)]);
    commit_sets(8, 8);
    wait_outputs_done(7, 50000);
    $display("cycle %0d: serial source from slot 8", cycle);
    serial_port = WIN;
    serial_on = 1'b1;
    for (int port = 0; port < 3; port++) hold_on[port] = 1'b0;
    commit_sets(9, 11);
    wait_for_end();
  endtask

  // Window case pictures, each frame throughout or four-vector and field in
  // turn along the row (four-vector on even macroblocks)
  localparam int WINDOW_PICTURES = 18;
  localparam bit WINDOW_FRAME [WINDOW_PICTURES] = '{1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 1, 1, 0, 0};

  // Kinds of picture by the mode that wins. The first three equal the
  // decided mode of every macroblock.
  localparam int ALL_FRAME = 0;
  localparam int ALL_FOUR_VECTOR = 1;
  localparam int ALL_FIELD = 2;
  localparam int IN_TURN = 3;

  // Kinds of the long case window_extremes, which +case names
  localparam int EXTREME_PICTURES = 18;
  localparam int EXTREME_KIND [EXTREME_PICTURES] = '{
    ALL_FRAME, IN_TURN, ALL_FRAME, IN_TURN, IN_TURN, ALL_FRAME, IN_TURN, ALL_FRAME, IN_TURN, IN_TURN, IN_TURN,
    ALL_FOUR_VECTOR, ALL_FOUR_VECTOR, ALL_FOUR_VECTOR, ALL_FOUR_VECTOR, ALL_FIELD, ALL_FIELD, ALL_FIELD};

  function automatic bit window_extremes();
    return case_name == "window_extremes";
  endfunction

  function automatic int intended_window_mode(int pic, int mb);
    int kind;
    if (window_extremes()) kind = EXTREME_KIND[pic];
    else kind = WINDOW_FRAME[pic] ? ALL_FRAME : IN_TURN;
    return kind == IN_TURN ? 1 + mb % 2 : kind;
  endfunction

  // Every macroblock of the case decided once, in its intended mode
  function automatic void check_window_modes();
    int missed = 0;
    int total = 0;
    for (int p = 0; p < pictures; p++) total += mb_count[p];
    foreach (decided_mode[key]) begin
      int pic = slot_picture(key / INDEX_RANGE);
      int mb = key % INDEX_RANGE;
      if (decided_mode[key] != intended_window_mode(pic, mb)) begin
        missed++;
        report_error($sformatf("picture %0d macroblock %0d decided mode %0d, intended %0d", pic, mb,
                               decided_mode[key], intended_window_mode(pic, mb)));
      end
    end
    $display("modes decided: frame %0d, four-vector %0d, field %0d, GMC %0d; %0d of %0d macroblocks not as intended",
             mode_count[0], mode_count[1], mode_count[2], mode_count[3], missed, decided_mode.size());
    if (decided_mode.size() != total)
      report_error($sformatf("%0d macroblocks decided, the case has %0d", decided_mode.size(), total));
  endfunction

  // Mean interval between the first dec beats of macroblocks 3 and 13 of a
  // slot, rounded up, or 0 where either beat was not seen
  function automatic int window_interval(int slot);
    int first = slot * INDEX_RANGE + 3;
    int last = slot * INDEX_RANGE + 13;
    if (!dec_first_at.exists(first) || !dec_first_at.exists(last)) return 0;
    return (dec_first_at[last] - dec_first_at[first] + 9) / 10;
  endfunction

  // Window rate, one figure for each group of pictures
  task automatic run_window_rate();
    string window_contents [WINDOW_PICTURES] = '{
      "frame, vectors within 12 samples", "four-vector and field, vectors within 12 samples",
      "frame, x of -48 to -40", "four-vector and field, x of -48 to -40",
      "frame, x of -48 to -40 and 39 to 47 in turn",
      "four-vector and field, x of -48 to -40 and 39 to 47 in turn",
      "frame, x of -48 to -40 and 39 to 47 with y at the bottom in turn",
      "four-vector and field, x of -48 to -40 and 39 to 47 with y at the bottom in turn",
      "frame, frame vector right and low, the others at x of -48 to -40",
      "frame, frame vector right and low, the others at x of -48 to -40",
      "four-vector and field, frame vector right and low, the others at x of -48 to -40",
      "four-vector and field, frame vector right and low, the others at x of -48 to -40",
      "four-vector and field, blocks and fields right and low, frame at x of -48 to -40",
      "four-vector and field, blocks and fields right and low, frame at x of -48 to -40",
      "frame, every vector at x of -48 to -40 and every vector right and low in turn",
      "frame, every vector right and low and every vector at x of -48 to -40 in turn",
      "four-vector and field, every vector at x of -48 to -40 and every vector right and low in turn",
      "four-vector and field, every vector right and low and every vector at x of -48 to -40 in turn"};
    // A field named in a label has its y in field rows. Where a label says
    // every vector, a field's y is in frame rows, twice the field vector's.
    string extreme_contents [EXTREME_PICTURES] = '{
      "frame, frame at (47, 47), blocks at (-48, -48), fields at (-48, -24)",
      "four-vector and field, frame at (47, 47), blocks at (-48, -48), fields at (-48, -24)",
      "frame, frame at (47, 47), blocks at (-48, 47), fields at (-48, 23)",
      "four-vector and field, frame at (47, 47), blocks at (-48, 47), fields at (-48, 23)",
      "four-vector and field, frame at (-48, -48), blocks at (47, 47), fields at (47, 23)",
      "frame, every vector at (-48, -48) and every vector at (47, 47) in turn",
      "four-vector and field, every vector at (-48, -48) and every vector at (47, 47) in turn",
      "frame, every vector at (-48, 47) and every vector at (47, 47) in turn",
      "four-vector and field, every vector at (-48, 47) and every vector at (47, 47) in turn",
      "four-vector and field, every vector at (47, 47) and every vector at (-48, -48) in turn",
      "four-vector and field, every vector at (47, 47) and every vector at (-48, 47) in turn",
      "four-vector, block 0 at (-48, -48), frame and blocks 1 to 3 at (47, 47), fields at (47, 23)",
      "four-vector, block 0 at (-48, 47), frame and blocks 1 to 3 at (47, 47), fields at (47, 23)",
      "four-vector, block 2 at (-48, -48), frame and blocks 0, 1 and 3 at (47, 47), fields at (47, 23)",
      "four-vector, block 3 at (-48, -48), frame and blocks 0 to 2 at (47, 47), fields at (47, 23)",
      "field, top field at (-48, -24), frame and blocks at (47, 47), bottom field at (47, 23)",
      "field, top field at (-48, 23), frame and blocks at (47, 47), bottom field at (47, 23)",
      "field, bottom field at (-48, -24), frame and blocks at (47, 47), top field at (47, 23)"};
    string contents [$];
    string figures [$];
    int figure_first [$];
    int figure_end [$];
    string expected_case = "window";
    int expected_pictures = WINDOW_PICTURES;
    int interval [PICTURE_LINES];
    bit fits;

    // pictures and figures of the case
    if (window_extremes()) begin
      foreach (extreme_contents[p]) contents.push_back(extreme_contents[p]);
      figures = {"window_extremes_cycles_per_mb"};
      figure_first = {0};
      figure_end = {EXTREME_PICTURES};
      expected_case = "window_extremes";
      expected_pictures = EXTREME_PICTURES;
    end else begin
      foreach (window_contents[p]) contents.push_back(window_contents[p]);
      figures = {"window_cycles_per_mb", "window_far_cycles_per_mb", "window_swing_cycles_per_mb",
                 "window_reach_cycles_per_mb"};
      figure_first = {0, 2, 4, 4};
      figure_end = {2, 4, 8, WINDOW_PICTURES};
    end
    fits = pictures == expected_pictures && row_mbs == 14;
    for (int p = 0; p < pictures; p++)
      if (mb_count[p] != row_mbs) fits = 1'b0;
    if (!fits) finish_run($sformatf("the window rate run needs the %s case, %0d pictures of one row of 14 macroblocks",
                                    expected_case, expected_pictures));
    run_plain();
    check_window_modes();

    // rate of each picture
    for (int p = 0; p < expected_pictures; p++) begin
      interval[p] = window_interval(p);
      if (interval[p] <= 0)
        report_error($sformatf("picture %0d, %s: no interval from macroblock 3 to 13 was measured", p, contents[p]));
      else
        $display("picture %0d, %s: %0d cycles a macroblock from macroblock 3 to 13", p, contents[p], interval[p]);
    end

    // worst of each group, none where a picture has no interval
    for (int f = 0; f < figures.size(); f++) begin
      int worst = 0;
      bit measured = 1'b1;
      for (int p = figure_first[f]; p < figure_end[f]; p++) begin
        if (interval[p] <= 0) measured = 1'b0;
        if (interval[p] > worst) worst = interval[p];
      end
      if (measured) $display("FIGURE %s %0d", figures[f], worst);
    end
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 10.0;
    case (test_name)
      "workload": case_name = "workload";
      "stalls": case_name = (seed % 2 == 1) ? "workload" : "modes";
      "index_wrap": case_name = "index_wrap";
      "serial_ports": case_name = "serial";
      "window_rate": case_name = "window";
      "modes": case_name = "modes";
      "edges": case_name = "edges";
      "sets": case_name = "sets";
      default: case_name = "resets";
    endcase
    void'($value$plusargs("case=%s", case_name));
    random_gaps = test_name == "stalls";
    random_axi = test_name == "stalls";
    for (int i = 0; i < 6; i++) random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (i + 1);
    for (int s = 0; s < SLOTS; s++) begin
      required[s] = 1'b0;
      forbidden[s] = 1'b0;
      out_count[s] = 0;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    load_case();
    cycle_budget = 60000 + 3000 * int'(count_file[4]) * ((test_name == "core_reset") ? 3 : 1) * (random_gaps ? 2 : 1);
    if (test_name == "serial_ports") cycle_budget = 60000 + 3000 * 21;
    power_on();
    identify();

    case (test_name)
      "workload", "stalls", "modes", "edges": run_plain();
      "sets": run_sets();
      "core_reset": run_core_reset();
      "ctl_reset": run_ctl_reset();
      "late_streams": run_late_streams();
      "serial_ports": run_serial_ports();
      "window_rate": run_window_rate();
      "index_wrap": run_plain();
      default: finish_run({"unknown test ", test_name});
    endcase

    if (test_name == "workload") begin
      if (rate_count == 0) report_error("no interval between macroblocks of one row was measured");
      else $display("FIGURE cycles_per_mb %0d", int'((rate_sum + longint'(rate_count) - 1) / longint'(rate_count)));
    end
    if (test_name == "modes")
      $display("modes decided: frame %0d, four-vector %0d, field %0d, GMC %0d",
               mode_count[0], mode_count[1], mode_count[2], mode_count[3]);
    if (test_name == "index_wrap") begin
      if (index_wraps == 0) report_error("no compared macroblock index wrapped from 4095 to 0");
      $display("index wrap: %0d macroblocks compared, the last with index %0d, %0d wraps",
               mbs_checked, last_index, index_wraps);
    end
    if (core_resets_identified != core_resets_done)
      report_error($sformatf("ID and CONFIG were read after %0d of the %0d core resets", core_resets_identified,
                             core_resets_done));
    finish_run("");
  end

endmodule
