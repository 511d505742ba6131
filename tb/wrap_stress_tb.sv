// Testbench of the dec index wrap under back-pressure and under a core reset
module wrap_stress_tb #(
  parameter int WIN_LINES = 1 << 20,
  parameter int CUR_LINES = 1 << 17,
  parameter int IVEC_LINES = 1 << 15,
  parameter int MB_LINES = 1 << 14
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.9;
  localparam real DRIVE_DELAY = 0.09;
  localparam int INDEX_RANGE = 4096;
  localparam int PICTURES = 2;

  // Ports of the bench
  localparam int WIN = 0;
  localparam int CUR = 1;
  localparam int IVEC = 2;
  localparam int DEC = 0;
  localparam int PRED = 1;

  // Registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h00C;
  localparam logic [11:0] ADDRESS_PICTURE = 12'h010;
  localparam logic [11:0] ADDRESS_LAMBDA = 12'h014;
  localparam logic [11:0] ADDRESS_WARP = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h534D_4501;

  // Limits
  localparam int QUIET_LIMIT = 100000;
  localparam int DRAIN_CYCLES = 5000;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_LIMIT = 1000;
  localparam int ERRORS_SHOWN = 30;

  // Block, connected by name
  logic clk = 1'b0, rst_n = 1'b0, ctl_rst_n = 1'b0, ctl_clk_en = 1'b0;
  logic scan_en = 1'b0, test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic win_valid = 1'b0, win_pic_first = 1'b0, cur_valid = 1'b0, cur_pic_first = 1'b0;
  logic ivec_valid = 1'b0, ivec_pic_first = 1'b0;
  logic [1:0] win_kind = '0, win_pic_id = '0, cur_pic_id = '0, ivec_pic_id = '0;
  logic [255:0] win_data = '0;
  logic [127:0] cur_data = '0;
  logic [63:0] ivec_data = '0;
  wire win_ready, cur_ready, ivec_ready;

  logic dec_ready = 1'b0, pred_ready = 1'b0;
  wire dec_valid, dec_first, dec_last, pred_valid, pred_first, pred_last;
  wire [127:0] dec_data, pred_data;

  logic s_axi_awvalid = 1'b0, s_axi_wvalid = 1'b0, s_axi_bready = 1'b0, s_axi_arvalid = 1'b0, s_axi_rready = 1'b0;
  logic [11:0] s_axi_awaddr = '0, s_axi_araddr = '0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;

  steerage_me dut (.*);

  // Options
  string test_name = "stalls";
  string case_dir = "";
  int    seed = 1;
  int    row_width_expected = 0;
  bit    stalls = 1'b0;
  int    dense_first = 4090;
  int    dense_last = 4100;
  int    reset_mb = INDEX_RANGE - 1;
  int    reset_delay = 100;
  int    stale_beats [3] = '{40, 10, 3};
  string drop_sink = "";
  int    drop_picture = 0;
  int    drop_mb = INDEX_RANGE;
  int    drop_beat = 0;
  int    cycle_budget = 0;
  string upset = "";
  int    upset_mb = 100;
  bit    upset_done = 1'b0;

  // Case
  logic [263:0] win_beats [WIN_LINES];
  logic [131:0] cur_beats [CUR_LINES];
  logic [67:0]  ivec_beats [IVEC_LINES];
  logic [127:0] dec_expected [2 * MB_LINES];
  logic [127:0] pred_expected [16 * MB_LINES];
  logic [31:0]  register_set [8];
  logic [31:0]  counts [6];
  logic [3:0]   feed_numbers [PICTURES];

  int         lines [3];
  int         mbs = 0;
  int         row_mbs = 1;
  int         row_lines = 1;
  int         fed = 1;
  logic [1:0] feed_id [PICTURES];

  function automatic int win_line_of(int mb);
    int column = mb % row_mbs;
    return (mb / row_mbs) * row_lines + ((column == 0) ? 0 : 576 + 128 * (column - 1));
  endfunction

  function automatic int mb_of_line(int port, int line);
    int offset;
    if (port == CUR) return line / 16;
    if (port == IVEC) return line / 4;
    offset = line % row_lines;
    return (line / row_lines) * row_mbs + ((offset < 576) ? 0 : 1 + (offset - 576) / 128);
  endfunction

  function automatic bit dense(int mb);
    return mb >= dense_first && mb <= dense_last;
  endfunction

  // Random numbers, one linear congruential stream for each port, whose
  // upper bits are used because the low ones repeat quickly
  logic [31:0] random_state [5];

  function automatic int draw(int stream, int limit);
    random_state[stream] = random_state[stream] * 32'd1664525 + 32'd1013904223;
    return int'({16'd0, random_state[stream][31:16]} % 32'(limit));
  endfunction

  // Run state
  int  cycle = 0;
  int  errors = 0;
  bit  finished = 1'b0;
  bit  powered = 1'b0;
  int  last_output = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == ERRORS_SHOWN) $display("further errors are counted only");
  endfunction

  // Sources
  typedef struct {
    int picture;
    int first;
    int last;
    bit gated;
  } segment_t;

  segment_t segments [3][$];
  int  line_at [3] = '{0, 0, 0};
  bit  offer [3] = '{0, 0, 0};
  bit  fired [3] = '{0, 0, 0};
  int  gap [3] = '{0, 0, 0};
  int  taken_line [3] = '{-1, -1, -1};
  bit  feeding = 1'b0;
  bit  second_open = 1'b0;
  int  idle_cycles [3][2];

  function automatic int gap_after(int port, int line);
    int r;
    if (!stalls) return 0;
    r = draw(port, 1000);
    if (dense(mb_of_line(port, line))) begin
      if (r < 40) return 16 + draw(port, 48);
      if (r < 600) return 1 + draw(port, 6);
    end else begin
      if (r < 5) return 16 + draw(port, 48);
      if (r < 150) return 1 + draw(port, 3);
    end
    return 0;
  endfunction

  function automatic bit source_open(int port);
    return feeding && segments[port].size() != 0 && !(segments[port][0].gated && !second_open);
  endfunction

  function automatic void advance_sources();
    for (int port = 0; port < 3; port++) begin
      if (!fired[port]) continue;
      fired[port] = 1'b0;
      offer[port] = 1'b0;
      line_at[port]++;
      if (line_at[port] == segments[port][0].last) begin
        void'(segments[port].pop_front());
        if (segments[port].size() != 0) line_at[port] = segments[port][0].first;
      end
      if (segments[port].size() != 0) gap[port] = gap_after(port, line_at[port]);
    end
  endfunction

  function automatic void offer_sources();
    for (int port = 0; port < 3; port++) begin
      if (offer[port] || !source_open(port)) continue;
      if (gap[port] > 0) begin
        gap[port]--;
        idle_cycles[port][dense(mb_of_line(port, line_at[port]))]++;
      end else begin
        offer[port] = 1'b1;
      end
    end
  endfunction

  function automatic void drive_pins();
    logic [1:0] id [3];
    for (int port = 0; port < 3; port++)
      id[port] = (segments[port].size() != 0) ? feed_id[segments[port][0].picture] : 2'd0;
    win_valid = offer[WIN];
    cur_valid = offer[CUR];
    ivec_valid = offer[IVEC];
    if (segments[WIN].size() != 0) begin
      {win_pic_first, win_kind, win_data} = win_beats[line_at[WIN]][258:0];
      win_pic_id = id[WIN];
    end
    if (segments[CUR].size() != 0) begin
      {cur_pic_first, cur_data} = cur_beats[line_at[CUR]][128:0];
      cur_pic_id = id[CUR];
    end
    if (segments[IVEC].size() != 0) begin
      {ivec_pic_first, ivec_data} = ivec_beats[line_at[IVEC]][64:0];
      ivec_pic_id = id[IVEC];
    end
  endfunction

  // Sinks
  int stall_left [2] = '{0, 0};
  int held_cycles [2][2];

  function automatic bit sink_ready(int sink, bit crowded);
    int r;
    if (upset == "quiet" && dec_mb >= upset_mb) begin
      if (!upset_done) $display("cycle %0d: fault: both sinks hold their readies low from macroblock %0d", cycle, dec_mb);
      upset_done = 1'b1;
      return 1'b0;
    end
    if (!stalls) return 1'b1;
    if (stall_left[sink] > 0) begin
      stall_left[sink]--;
      return 1'b0;
    end
    r = draw(3 + sink, 1000);
    if (crowded) begin
      if (r < 60) begin
        stall_left[sink] = 8 + draw(3 + sink, 56);
        return 1'b0;
      end
      return r < 400;
    end
    if (r < 10) begin
      stall_left[sink] = 8 + draw(3 + sink, 56);
      return 1'b0;
    end
    return r < 800;
  endfunction

  // Checker state
  int dec_picture = 0;
  int dec_mb = 0;
  bit dec_open = 1'b0;
  int pred_queue [$];
  bit pred_open = 1'b0;
  int pred_picture = 0;
  int pred_mb = 0;
  int pred_count = 0;
  logic [127:0] pred_rows [16];
  byte dec_state [PICTURES * MB_LINES];
  byte pred_state [PICTURES * MB_LINES];
  int compared [PICTURES] = '{0, 0};
  int last_index [PICTURES] = '{-1, -1};
  int dec_wraps = 0;
  int counter_wraps = 0;
  logic [11:0] counter_before = '0;
  bit dropped = 1'b0;
  longint dec_beats = 0;
  longint pred_beats = 0;
  bit stalled [2] = '{0, 0};
  logic [130:0] stalled_beat [2];
  int cut_first = -1;
  int before_reset = 0;
  int cut_count = 0;

  // Macroblock of the next pred beat
  function automatic int pred_next();
    if (pred_open) return pred_mb;
    return (pred_queue.size() != 0) ? pred_queue[0] % mbs : -1;
  endfunction

  // Core reset
  localparam int RESET_IDLE = 0;
  localparam int RESET_HELD = 1;
  localparam int RESET_SYNC = 2;

  int reset_phase = RESET_IDLE;
  bit reset_request = 1'b0;
  int reset_assert = -100;
  int reset_release = -100;
  int resets_done = 0;

  function automatic void reset_step();
    case (reset_phase)
      RESET_IDLE: if (reset_request) begin
        reset_request = 1'b0;
        rst_n = 1'b0;
        reset_assert = cycle;
        reset_phase = RESET_HELD;

        // After the reset each port first offers a few beats of the cut
        // picture, which the block must discard, then the picture again.
        for (int port = 0; port < 3; port++) begin
          segment_t stale = '{0, line_at[port], line_at[port] + stale_beats[port], 1'b0};
          segment_t again = '{1, 0, lines[port], 1'b1};
          if (stale.last > lines[port]) stale.last = lines[port];
          offer[port] = 1'b0;
          gap[port] = 0;
          segments[port].delete();
          if (stale.last > stale.first) segments[port].push_back(stale);
          segments[port].push_back(again);
          line_at[port] = segments[port][0].first;
        end
      end
      RESET_HELD: if (cycle == reset_assert + RESET_CYCLES) begin
        rst_n = 1'b1;
        reset_release = cycle;
        reset_phase = RESET_SYNC;
      end
      default: if (cycle == reset_release + 2) begin
        reset_phase = RESET_IDLE;
        resets_done++;
      end
    endcase
  endfunction

  // Drive phase, a tenth of a period after each rising edge
  always @(posedge clk) begin
    cycle++;
    #(DRIVE_DELAY);
    ctl_clk_en = ~ctl_clk_en;
    advance_sources();
    reset_step();
    if (reset_phase == RESET_IDLE) offer_sources();
    drive_pins();
    dec_ready = sink_ready(DEC, dense(dec_mb));
    pred_ready = sink_ready(PRED, dense(pred_next()));
  end

  always #(PERIOD / 2.0) clk = ~clk;

  function automatic string mb_name(int picture, int mb);
    return $sformatf("picture %0d macroblock %0d", picture, mb);
  endfunction

  function automatic string vector_text(logic [19:0] vector);
    logic signed [9:0] x = vector[9:0];
    logic signed [9:0] y = vector[19:10];
    return $sformatf("x %0d y %0d", x, y);
  endfunction

  function automatic void compare_dec_field(string where, string name, logic [127:0] got, logic [127:0] expected,
                                            int low, int width, bit is_vector);
    logic [127:0] g = (got >> low) & ((128'd1 << width) - 1);
    logic [127:0] e = (expected >> low) & ((128'd1 << width) - 1);
    if (g === e) return;
    if (is_vector) fail($sformatf("%s dec %s: expected %s, got %s", where, name, vector_text(e[19:0]), vector_text(g[19:0])));
    else fail($sformatf("%s dec %s: expected %0d, got %0d", where, name, e, g));
  endfunction

  function automatic void compare_dec_beat(int picture, int mb, int beat, logic [127:0] got);
    string where = mb_name(picture, mb);
    logic [127:0] expected = dec_expected[2 * (picture * mbs + mb) + beat];
    if (beat == 0) begin
      compare_dec_field(where, "mode", got, expected, 0, 2, 1'b0);
      compare_dec_field(where, "picture number", got, expected, 2, 2, 1'b0);
      compare_dec_field(where, "macroblock index", got, expected, 4, 12, 1'b0);
      for (int v = 0; v < 5; v++)
        compare_dec_field(where, (v == 0) ? "frame vector" : $sformatf("block %0d vector", v - 1), got, expected,
                          16 + 20 * v, 20, 1'b1);
      compare_dec_field(where, "bits 127:116", got, expected, 116, 12, 1'b0);
    end else begin
      compare_dec_field(where, "top field vector", got, expected, 0, 20, 1'b1);
      compare_dec_field(where, "bottom field vector", got, expected, 20, 20, 1'b1);
      compare_dec_field(where, "averaged GMC vector", got, expected, 40, 20, 1'b1);
      for (int c = 0; c < 4; c++)
        compare_dec_field(where, $sformatf("cost %0d", c), got, expected, 60 + 17 * c, 17, 1'b0);
    end
  endfunction

  function automatic void compare_pred_rows(int picture, int mb, int count);
    int wrong = 0;
    for (int row = 0; row < count; row++) begin
      logic [127:0] expected = pred_expected[16 * (picture * mbs + mb) + row];
      if (pred_rows[row] !== expected) begin
        wrong++;
        if (wrong <= 2) fail($sformatf("%s pred row %0d: expected %h, got %h", mb_name(picture, mb), row, expected, pred_rows[row]));
      end
    end
    if (wrong > 2) fail($sformatf("%s pred: %0d rows differ", mb_name(picture, mb), wrong));
  endfunction

  function automatic void count_compared(int picture, int mb);
    int at = picture * mbs + mb;
    if (dec_state[at] == 2 && pred_state[at] == 16) compared[picture]++;
  endfunction

  function automatic void next_dec();
    dec_mb++;
    if (dec_mb == mbs) begin
      dec_picture++;
      dec_mb = 0;
    end
  endfunction

  function automatic void take_dec(logic first, logic last, logic [127:0] data);
    int at;
    int index;
    if (first === 1'b1) begin
      if (last === 1'b1) fail("dec_first and dec_last on one beat");
      if (dec_open) begin
        fail($sformatf("missing beat: dec of %s ended after 1 of 2 beats", mb_name(dec_picture, dec_mb)));
        dec_open = 1'b0;
        next_dec();
      end
      if (dec_picture >= fed) begin
        fail("extra dec beat after the last macroblock");
        return;
      end
      at = dec_picture * mbs + dec_mb;
      dec_open = 1'b1;
      dec_state[at] = 1;
      compare_dec_beat(dec_picture, dec_mb, 0, data);
      pred_queue.push_back(at);
      index = int'(data[15:4]);
      if (last_index[dec_picture] == INDEX_RANGE - 1 && index == 0) dec_wraps++;
      last_index[dec_picture] = index;
      if (dec_mb >= reset_mb - 3 && dec_mb <= reset_mb + 3)
        $display("cycle %0d: %s dec index %0d", cycle, mb_name(dec_picture, dec_mb), index);
      return;
    end
    if (!dec_open) begin
      if (dec_picture >= fed) begin
        fail("extra dec beat after the last macroblock");
        return;
      end
      fail($sformatf("missing beat: dec of %s has no first beat", mb_name(dec_picture, dec_mb)));
      pred_queue.push_back(dec_picture * mbs + dec_mb);
      next_dec();
      return;
    end
    if (last !== 1'b1) fail($sformatf("%s second dec beat without dec_last", mb_name(dec_picture, dec_mb)));
    at = dec_picture * mbs + dec_mb;
    compare_dec_beat(dec_picture, dec_mb, 1, data);
    dec_state[at] = 2;
    count_compared(dec_picture, dec_mb);
    dec_open = 1'b0;
    next_dec();
  endfunction

  function automatic void close_pred(string why);
    fail($sformatf("missing beat: pred of %s ended after %0d of 16 beats (%s)", mb_name(pred_picture, pred_mb), pred_count, why));
    pred_state[pred_picture * mbs + pred_mb] = byte'(pred_count);
    pred_open = 1'b0;
  endfunction

  function automatic void take_pred(logic first, logic last, logic [127:0] data);
    int at;
    if (first === 1'b1) begin
      if (pred_open) close_pred("pred_first came");
      if (pred_queue.size() == 0) begin
        fail("extra pred beat: pred_first with no macroblock decided before it");
        return;
      end
      at = pred_queue.pop_front();
      pred_picture = at / mbs;
      pred_mb = at % mbs;
      pred_open = 1'b1;
      pred_count = 0;
    end else if (!pred_open) begin
      fail("extra pred beat: pred beat without pred_first");
      return;
    end
    pred_rows[pred_count] = data;
    pred_count++;
    if (last === 1'b1) begin
      if (pred_count != 16) begin
        close_pred("pred_last came");
        return;
      end
      compare_pred_rows(pred_picture, pred_mb, 16);
      pred_state[pred_picture * mbs + pred_mb] = 16;
      count_compared(pred_picture, pred_mb);
      pred_open = 1'b0;
    end else if (pred_count == 16) begin
      close_pred("no pred_last on beat 15");
    end
  endfunction

  // The sink of the fault run hands one handshaked beat to nobody.
  function automatic bit drop_now(int sink, logic first);
    int picture;
    int mb;
    int beat;
    if (dropped || drop_sink == "") return 1'b0;
    if (sink == DEC) begin
      if (drop_sink != "dec") return 1'b0;
      picture = dec_picture;
      mb = dec_mb;
      beat = (first === 1'b1) ? 0 : 1;
    end else begin
      if (drop_sink != "pred") return 1'b0;
      if (first === 1'b1) begin
        if (pred_queue.size() == 0) return 1'b0;
        picture = pred_queue[0] / mbs;
        mb = pred_queue[0] % mbs;
        beat = 0;
      end else begin
        picture = pred_picture;
        mb = pred_mb;
        beat = pred_count;
      end
    end
    if (picture != drop_picture || mb != drop_mb || beat != drop_beat) return 1'b0;
    dropped = 1'b1;
    $display("cycle %0d: fault: the %s sink drops beat %0d of %s", cycle, drop_sink, beat, mb_name(picture, mb));
    return 1'b1;
  endfunction

  // Macroblocks that the reset cuts: the open ones, those decided and not
  // predicted, and the one in refinement
  function automatic void cut_picture();
    string text = "";
    int cut [$];
    if (dec_open) cut.push_back(dec_mb);
    if (pred_open) begin
      compare_pred_rows(pred_picture, pred_mb, pred_count);
      pred_state[pred_picture * mbs + pred_mb] = byte'(pred_count);
      cut.push_back(pred_mb);
    end
    foreach (pred_queue[i]) if (pred_queue[i] / mbs == 0) cut.push_back(pred_queue[i] % mbs);
    if (!dec_open && dec_picture == 0) cut.push_back(dec_mb);
    cut.sort();
    cut = cut.unique();
    before_reset = compared[0];
    cut_first = (cut.size() != 0) ? cut[0] : -1;
    cut_count = cut.size();
    foreach (cut[i])
      text = {text, $sformatf("%s%0d (dec %0d of 2 beats, pred %0d of 16)", (i == 0) ? "" : ", ", cut[i],
                              dec_state[cut[i]], pred_state[cut[i]])};
    $display("cycle %0d: reset: %0d macroblocks compared before the reset; cut: %s", cycle, before_reset, text);

    // The sequencer's registers still hold their state on this cycle. Its
    // count has already stepped on at the start of the cut macroblock.
    $display("cycle %0d: reset: sequencer macroblock index %0d, search state %0d (1 is the search passes)", cycle,
             dut.u_sequencer.mb_index, dut.u_sequencer.search_state);
    if (dut.u_sequencer.mb_index != 12'((reset_mb + 1) % INDEX_RANGE) || dut.u_sequencer.search_state != 2'd1)
      fail($sformatf("the sequencer is not in macroblock %0d's refinement at the reset", reset_mb));
    for (int mb = 0; mb < cut_first; mb++)
      if (dec_state[mb] != 2 || pred_state[mb] != 16) begin
        fail($sformatf("missing macroblock: %s is incomplete before the cut", mb_name(0, mb)));
        break;
      end
    if (before_reset != cut_first) fail($sformatf("%0d macroblocks compared before the reset, but the first cut is %0d", before_reset, cut_first));
    dec_open = 1'b0;
    pred_open = 1'b0;
    pred_queue.delete();
    dec_picture = 1;
    dec_mb = 0;
  endfunction

  // Fault runs of the checks below: the upset named by +upset changes what
  // the checks see of the block's pins in one cycle, and never the block.
  //   changed      the dec data of a beat stalled from macroblock upset_mb on
  //   extra        a dec_first beat after the last macroblock has left
  //   reset_valid  pred_valid high while the core reset is held
  //   reset_ready  win_ready low in the first cycle after the core reset
  //   unknown      dec_valid unknown in macroblock upset_mb
  //   first_last   dec_last set on a first dec beat taken
  //   no_last      dec_last clear on a second dec beat taken
  //   no_first     dec_first clear on a first dec beat taken
  //   pred_first   pred_first clear on a first pred beat taken
  //   pred_row     bit 0 of a first pred beat taken flips
  // each of the last five from macroblock upset_mb on, on a beat that was
  // not stalled in the cycle before. The upsets status and
  // rresp, in expect_read and axi_read, change the value read from STATUS at
  // the end and the response of the first read.
  // The upset quiet, in sink_ready, holds both readies low from macroblock
  // upset_mb on.

  function automatic void upset_view(bit in_reset, ref logic win_ready_seen, ref logic [130:0] dec_seen,
                                     ref logic [130:0] pred_seen);
    bit now;
    bit dec_taken = dec_seen[130] === 1'b1 && dec_ready && !stalled[DEC] && !in_reset && dec_mb >= upset_mb;
    bit pred_taken = pred_seen[130] === 1'b1 && pred_ready && !stalled[PRED] && !in_reset && pred_next() >= upset_mb;
    if (upset_done || upset == "" || upset == "quiet" || upset == "status" || upset == "rresp") return;
    case (upset)
      "changed": now = stalled[DEC] && !in_reset && dec_mb >= upset_mb;
      "first_last": now = dec_taken && dec_seen[129] === 1'b1;
      "no_last": now = dec_taken && dec_seen[129] !== 1'b1 && dec_open;
      "no_first": now = dec_taken && dec_seen[129] === 1'b1;
      "pred_first": now = pred_taken && pred_seen[129] === 1'b1 && !pred_open;
      "pred_row": now = pred_taken && pred_seen[129] === 1'b1 && !pred_open;
      "extra": now = dec_picture >= fed && dec_ready && cycle - last_output > 100;
      "reset_valid": now = in_reset && cycle > reset_assert + 2;
      "reset_ready": now = cycle == reset_release + 2;
      "unknown": now = dec_mb >= upset_mb && !in_reset;
      default: begin
        end_run({"unknown upset ", upset});
        return;
      end
    endcase
    if (!now) return;
    upset_done = 1'b1;
    case (upset)
      "changed": dec_seen[0] = ~dec_seen[0];
      "extra": dec_seen[130:128] = 3'b110;
      "reset_valid": pred_seen[130] = 1'b1;
      "reset_ready": win_ready_seen = 1'b0;
      "first_last": dec_seen[128] = 1'b1;
      "no_last": dec_seen[128] = 1'b0;
      "no_first": dec_seen[129] = 1'b0;
      "pred_first": pred_seen[129] = 1'b0;
      "pred_row": pred_seen[0] = ~pred_seen[0];
      default: dec_seen[130] = 1'bx;
    endcase
    $display("cycle %0d: fault: upset %s of the pins as the checks see them", cycle, upset);
  endfunction

  // Sampling, half a period ahead of each rising edge
  always @(negedge clk) if (!finished && powered) sample();

  function automatic void sample();
    logic [11:0] counter = dut.u_sequencer.mb_index;
    bit in_reset = cycle >= reset_assert + 2 && (reset_phase == RESET_HELD || cycle <= reset_release + 1);
    logic win_seen = win_ready;
    logic [130:0] dec_seen = {dec_valid, dec_first, dec_last, dec_data};
    logic [130:0] pred_seen = {pred_valid, pred_first, pred_last, pred_data};
    logic [4:0] flow;
    logic [130:0] beat [2];
    bit ready [2] = '{dec_ready, pred_ready};

    upset_view(in_reset, win_seen, dec_seen, pred_seen);
    flow = {win_seen, cur_ready, ivec_ready, dec_seen[130], pred_seen[130]};
    beat = '{dec_seen, pred_seen};

    if (counter_before == 12'(INDEX_RANGE - 1) && counter == 12'd0 && !in_reset) counter_wraps++;
    counter_before = counter;
    if ($isunknown(flow)) fail($sformatf("X or Z on the readies of win, cur, ivec or the valids of dec, pred: %b", flow));

    // core reset
    if (cycle == reset_assert + 2) cut_picture();
    if (in_reset && flow !== 5'b0)
      fail($sformatf("synchronized core reset asserted, but the readies of win, cur, ivec and valids of dec, pred are %b", flow));
    if (cycle == reset_release + 2) begin
      $display("cycle %0d: first cycle after the core reset: ready win %b cur %b ivec %b", cycle, win_ready, cur_ready, ivec_ready);
      if ({win_seen, cur_ready, ivec_ready} !== 3'b111) fail("an input port is not ready in the first cycle after the core reset");
    end

    // inputs
    if (win_valid && win_seen === 1'b1) fired[WIN] = 1'b1;
    if (cur_valid && cur_ready === 1'b1) fired[CUR] = 1'b1;
    if (ivec_valid && ivec_ready === 1'b1) fired[IVEC] = 1'b1;
    for (int port = 0; port < 3; port++)
      if (fired[port] && segments[port][0].picture == 0 && !segments[port][0].gated) taken_line[port] = line_at[port];

    // An offered beat stays as it is until taken.
    for (int sink = 0; sink < 2; sink++) begin
      if (stalled[sink] && !in_reset && beat[sink] !== stalled_beat[sink])
        fail($sformatf("%s beat withdrawn or changed while its ready was low", (sink == DEC) ? "dec" : "pred"));
      stalled[sink] = beat[sink][130] === 1'b1 && !ready[sink];
      stalled_beat[sink] = beat[sink];
    end
    if (stalled[DEC]) held_cycles[DEC][dense(dec_mb)]++;
    if (stalled[PRED]) held_cycles[PRED][dense(pred_next())]++;

    if (dec_seen[130] === 1'b1 && dec_ready) begin
      last_output = cycle;
      dec_beats++;
      if (!drop_now(DEC, dec_seen[129])) take_dec(dec_seen[129], dec_seen[128], dec_seen[127:0]);
    end
    if (pred_seen[130] === 1'b1 && pred_ready) begin
      last_output = cycle;
      pred_beats++;
      if (!drop_now(PRED, pred_seen[129])) take_pred(pred_seen[129], pred_seen[128], pred_seen[127:0]);
    end

    if (feeding && cycle - last_output > QUIET_LIMIT) end_run($sformatf("time-out: no output beat for %0d cycles", QUIET_LIMIT));
    else if (cycle > cycle_budget) end_run($sformatf("time-out: cycle budget of %0d cycles spent", cycle_budget));
  endfunction

  // AXI4-Lite master. A control clock edge is a rising edge of clk in whose
  // low phase before it ctl_clk_en is high, so we sample there.
  task automatic control_edge();
    @(negedge clk);
    while (ctl_clk_en !== 1'b1) @(negedge clk);
  endtask

  task automatic after_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit done = 1'b0;
    int edges = 0;
    after_edge();
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!done) begin
      control_edge();
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        done = 1'b1;
        if (s_axi_bresp !== 2'b00) fail($sformatf("write of 0x%h answered with %b", address, s_axi_bresp));
      end
      edges++;
      if (edges > AXI_LIMIT) end_run($sformatf("time-out: write of 0x%h not answered", address));
      after_edge();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit address_done = 1'b0;
    bit done = 1'b0;
    int edges = 0;
    value = '0;
    after_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!done) begin
      control_edge();
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_done = 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        done = 1'b1;
        value = s_axi_rdata;
        response = s_axi_rresp;
        if (upset == "rresp" && !upset_done) begin
          upset_done = 1'b1;
          response = 2'b10;
          $display("cycle %0d: fault: upset rresp of the read of 0x%h", cycle, address);
        end
        if (response !== 2'b00) fail($sformatf("read of 0x%h answered with %b", address, response));
      end
      edges++;
      if (edges > AXI_LIMIT) end_run($sformatf("time-out: read of 0x%h not answered", address));
      after_edge();
      if (address_done) s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    axi_read(address, value);
    if (upset == "status" && !upset_done && what == "STATUS at the end") begin
      upset_done = 1'b1;
      value[0] = ~value[0];
      $display("cycle %0d: fault: upset status of the value read", cycle);
    end
    $display("cycle %0d: %s reads 0x%h", cycle, what, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%h, expected 0x%h under mask 0x%h", what, value, expected, mask));
  endtask

  task automatic write_set_and_commit();
    for (int i = 0; i < 8; i++)
      axi_write((i == 0) ? ADDRESS_PICTURE : (i == 1) ? ADDRESS_LAMBDA : ADDRESS_WARP + 12'(4 * (i - 2)), register_set[i]);
    axi_write(ADDRESS_COMMIT, 32'h1);
  endtask

  // Case loading
  function automatic bit readable(string name);
    int handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string names [8] = '{"win.hex", "cur.hex", "ivec.hex", "dec.hex", "pred.hex", "sets.hex", "counts.hex", "feed.hex"};
    foreach (names[i])
      if (!readable({case_dir, "/", names[i]})) end_run({"case file ", case_dir, "/", names[i], " not found"});
    $readmemh({case_dir, "/win.hex"}, win_beats);
    $readmemh({case_dir, "/cur.hex"}, cur_beats);
    $readmemh({case_dir, "/ivec.hex"}, ivec_beats);
    $readmemh({case_dir, "/dec.hex"}, dec_expected);
    $readmemh({case_dir, "/pred.hex"}, pred_expected);
    $readmemh({case_dir, "/sets.hex"}, register_set);
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/feed.hex"}, feed_numbers);
    lines[WIN] = int'(counts[1]);
    lines[CUR] = int'(counts[2]);
    lines[IVEC] = int'(counts[3]);
    mbs = int'(counts[4]);
    row_mbs = int'(counts[5]);
    row_lines = 576 + 128 * (row_mbs - 1);
    for (int p = 0; p < PICTURES; p++) feed_id[p] = feed_numbers[p][1:0];
    if (counts[0] != 1 || mbs <= INDEX_RANGE || mbs > MB_LINES || lines[WIN] > WIN_LINES || lines[CUR] != 16 * mbs
        || lines[IVEC] != 4 * mbs || lines[WIN] != row_lines * mbs / row_mbs)
      end_run($sformatf("case %s does not fit: %0d pictures, %0d macroblocks, %0d/%0d/%0d beats", case_dir, counts[0],
                       mbs, lines[WIN], lines[CUR], lines[IVEC]));
    if (feed_id[1] !== 2'(feed_id[0] + 1)) end_run("the picture numbers of the feed do not follow on modulo 4");
    if (win_beats[0][258] !== 1'b1 || cur_beats[0][128] !== 1'b1 || ivec_beats[0][64] !== 1'b1)
      end_run("the case does not start with a first-of-picture beat on every port");
    for (int picture = 0; picture < fed; picture++)
      for (int mb = 0; mb < mbs; mb++) begin
        dec_state[picture * mbs + mb] = 0;
        pred_state[picture * mbs + mb] = 0;
      end
    $display("case %s: %0d macroblocks, %0d a row, picture numbers %0d and %0d", case_dir, mbs, row_mbs,
             feed_id[0], feed_id[1]);
  endtask

  // Start and end
  task automatic power_on();
    logic [31:0] value;
    repeat (16) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    powered = 1'b1;
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    axi_read(ADDRESS_CONFIG, value);
    $display("row width %0d", value[3:0]);
    if (int'(value[3:0]) != row_width_expected)
      fail($sformatf("CONFIG.ROW_WIDTH reads %0d, expected %0d", value[3:0], row_width_expected));
    expect_read(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS after power-on");
  endtask

  task automatic start_picture();
    for (int port = 0; port < 3; port++) segments[port].push_back('{0, 0, lines[port], 1'b0});
    write_set_and_commit();
    last_output = cycle;
    feeding = 1'b1;
  endtask

  function automatic bit sources_done();
    return segments[WIN].size() == 0 && segments[CUR].size() == 0 && segments[IVEC].size() == 0;
  endfunction

  task automatic drain();
    while (!finished && !(sources_done() && cycle - last_output > DRAIN_CYCLES)) @(negedge clk);
  endtask

  function automatic void end_run(string reason);
    int missing = 0;
    int limit;
    if (finished) return;
    finished = 1'b1;
    if (reason != "") fail(reason);
    if (dec_open) fail($sformatf("missing beat: dec of %s still open at the end", mb_name(dec_picture, dec_mb)));
    if (pred_open) fail($sformatf("missing beat: pred of %s still open at the end", mb_name(pred_picture, pred_mb)));
    for (int picture = 0; picture < fed; picture++) begin
      limit = (picture == 0 && fed == 2 && cut_first >= 0) ? cut_first : mbs;
      for (int mb = 0; mb < limit; mb++)
        if (dec_state[picture * mbs + mb] != 2 || pred_state[picture * mbs + mb] != 16) begin
          missing++;
          if (missing <= 3)
            fail($sformatf("missing macroblock: %s got %0d of 2 dec beats and %0d of 16 pred beats",
                           mb_name(picture, mb), dec_state[picture * mbs + mb], pred_state[picture * mbs + mb]));
        end
    end
    if (missing > 3) fail($sformatf("missing macroblocks: %0d in all", missing));
    summary();
    $finish;
  endfunction

  function automatic void summary();
    int total = compared[0] + ((fed == 2) ? compared[1] : 0);
    string names [3] = '{"win", "cur", "ivec"};
    if (stalls) begin
      for (int port = 0; port < 3; port++)
        $display("stalls: %s gaps %0d cycles in macroblocks %0d to %0d, %0d elsewhere", names[port],
                 idle_cycles[port][1], dense_first, dense_last, idle_cycles[port][0]);
      $display("stalls: dec held %0d cycles in macroblocks %0d to %0d, %0d elsewhere; pred held %0d and %0d",
               held_cycles[DEC][1], dense_first, dense_last, held_cycles[DEC][0], held_cycles[PRED][1], held_cycles[PRED][0]);
    end
    if (test_name == "twice" || test_name == "twice_stalls")
      $display("twice: %0d and %0d macroblocks compared", compared[0], compared[1]);
    else if (fed == 2)
      $display("reset run: %0d macroblocks compared before the reset, %0d cut from macroblock %0d, %0d compared after it",
               before_reset, cut_count, cut_first, compared[1]);
    $display("index wraps: %0d at dec, %0d in the sequencer's counter", dec_wraps, counter_wraps);
    $display("wrap stress: %0d macroblocks compared, %0d dec and %0d pred beats taken, in %0d cycles", total,
             dec_beats, pred_beats, cycle);
    $display("test %s, seed %0d: %0d errors", test_name, seed, errors);
    $display("WRAP STRESS %s", (errors == 0) ? "PASS" : "FAIL");
  endfunction

  // Runs

  task automatic run_stalls();
    start_picture();
    drain();
    expect_read(ADDRESS_COMMIT, 32'h0, 32'h1, "COMMIT at the end");
    expect_read(ADDRESS_STATUS, 32'h0, 32'h1, "STATUS at the end");
    if (compared[0] != mbs) fail($sformatf("%0d of %0d macroblocks compared", compared[0], mbs));
    if (dec_wraps != 1 || counter_wraps != 1)
      fail($sformatf("index wraps: %0d at dec and %0d in the counter, expected 1 and 1", dec_wraps, counter_wraps));
  endtask

  // Wait until the macroblock's vectors, current macroblock and window fill
  // are in and the macroblock before it has left dec, then reset a little
  // later, inside its refinement.
  task automatic reset_in_refinement();
    int mb = reset_mb;
    int ready_at;
    while (!(taken_line[CUR] >= 16 * (mb + 1) - 1 && taken_line[IVEC] >= 4 * (mb + 1) - 1
             && taken_line[WIN] >= win_line_of(mb + 1) - 1 && dec_picture == 0 && dec_mb == mb && !dec_open)) begin
      @(negedge clk);
      if (finished) return;
      if (dec_picture > 0 || dec_mb > mb || (dec_mb == mb && dec_open)) begin
        fail($sformatf("macroblock %0d left dec before its inputs were all taken", mb));
        return;
      end
    end
    ready_at = cycle;
    repeat (reset_delay) @(negedge clk);
    $display("cycle %0d: reset: %0d cycles after macroblock %0d's inputs were all taken and macroblock %0d's dec beats had left",
             cycle, cycle - ready_at, mb, mb - 1);
    $display("cycle %0d: reset: taken through beats win %0d, cur %0d, ivec %0d (macroblock %0d's last: %0d, %0d, %0d)", cycle,
             taken_line[WIN], taken_line[CUR], taken_line[IVEC], mb, win_line_of(mb + 1) - 1, 16 * mb + 15, 4 * mb + 3);
    $display("cycle %0d: reset: ports: dec_valid %b, pred_valid %b, dec beats of macroblock %0d taken %0d",
             cycle, dec_valid, pred_valid, mb, dec_state[mb]);
    if (dec_picture != 0 || dec_mb != mb || dec_open || dec_valid === 1'b1)
      fail($sformatf("macroblock %0d's dec beats were already offered at the reset", mb));
    reset_request = 1'b1;
    while (resets_done == 0 && !finished) @(negedge clk);
    $display("cycle %0d: core reset asserted at cycle %0d and released at cycle %0d", cycle, reset_assert, reset_release);
  endtask

  task automatic run_reset();
    int start;
    start_picture();
    reset_in_refinement();

    // software after the reset
    expect_read(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS after the core reset");
    expect_read(ADDRESS_COMMIT, 32'h0, 32'h1, "COMMIT after the core reset");
    start = cycle;
    while (!finished && !(segments[WIN][0].gated && segments[CUR][0].gated && segments[IVEC][0].gated)) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("the beats of the cut picture were not taken after the core reset");
        break;
      end
    end
    $display("cycle %0d: stale beats taken after the core reset: win %0d, cur %0d, ivec %0d", cycle,
             stale_beats[WIN], stale_beats[CUR], stale_beats[IVEC]);
    write_set_and_commit();
    expect_read(ADDRESS_COMMIT, 32'h1, 32'h1, "COMMIT before the picture is fed again");
    expect_read(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS before the picture is fed again");
    second_open = 1'b1;
    $display("cycle %0d: picture fed again with picture number %0d", cycle, feed_id[1]);
    start = cycle;
    while (!finished && dec_state[mbs] == 0) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fail("no dec beat of the picture fed again");
        break;
      end
    end
    expect_read(ADDRESS_STATUS, 32'h0, 32'h1, "STATUS once the picture runs");
    expect_read(ADDRESS_COMMIT, 32'h0, 32'h1, "COMMIT once the picture runs");
    drain();
    if (compared[1] != mbs) fail($sformatf("%0d of %0d macroblocks compared after the reset", compared[1], mbs));
    if (cut_first < 0 || dec_state[reset_mb] != 0)
      fail($sformatf("macroblock %0d was not cut before its dec beats", reset_mb));
    if (dec_wraps != 1 || counter_wraps != 2)
      fail($sformatf("index wraps: %0d at dec and %0d in the counter, expected 1 and 2", dec_wraps, counter_wraps));
  endtask

  // The picture twice back to back, without a reset between them. COMMIT is
  // 0 when the second starts, so it runs on the shadows of the first, and
  // its beats carry picture number 1.
  task automatic run_twice();
    start_picture();
    for (int port = 0; port < 3; port++) segments[port].push_back('{1, 0, lines[port], 1'b0});
    drain();
    expect_read(ADDRESS_COMMIT, 32'h0, 32'h1, "COMMIT at the end");
    expect_read(ADDRESS_STATUS, 32'h0, 32'h1, "STATUS at the end");
    for (int picture = 0; picture < 2; picture++)
      if (compared[picture] != mbs)
        fail($sformatf("picture %0d: %0d of %0d macroblocks compared", picture, compared[picture], mbs));
    if (dec_wraps != 2 || counter_wraps != 2)
      fail($sformatf("index wraps: %0d at dec and %0d in the counter, expected 2 and 2", dec_wraps, counter_wraps));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("row_width=%d", row_width_expected));
    void'($value$plusargs("dense_first=%d", dense_first));
    void'($value$plusargs("dense_last=%d", dense_last));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    void'($value$plusargs("drop=%s", drop_sink));
    void'($value$plusargs("drop_picture=%d", drop_picture));
    void'($value$plusargs("drop_mb=%d", drop_mb));
    void'($value$plusargs("drop_beat=%d", drop_beat));
    void'($value$plusargs("upset=%s", upset));
    void'($value$plusargs("upset_mb=%d", upset_mb));
    stalls = test_name == "stalls" || test_name == "reset_stalls" || test_name == "twice_stalls";
    fed = (test_name == "stalls") ? 1 : 2;
    foreach (random_state[stream]) random_state[stream] = 32'(seed) * 32'd7919 + 32'(stream) * 32'd104729;
    for (int port = 0; port < 3; port++) idle_cycles[port] = '{0, 0};
    for (int sink = 0; sink < 2; sink++) held_cycles[sink] = '{0, 0};
    $display("test %s, seed %0d, cases %s", test_name, seed, case_dir);

    load_case();
    cycle_budget = 4000 * mbs * fed * (stalls ? 2 : 1);
    void'($value$plusargs("budget=%d", cycle_budget));
    power_on();
    case (test_name)
      "stalls": run_stalls();
      "reset", "reset_stalls": run_reset();
      "twice", "twice_stalls": run_twice();
      default: end_run({"unknown test ", test_name});
    endcase
    end_run("");
  end

endmodule
