// Macroblock schedule: picture start, stream demultiplexing, passes, read-out
//
// Every macroblock moves through the same stages in order (tile, current
// macroblock and vectors in, GMC pass, window fill, search, decision,
// prediction passes, read-out), and the buffers of macroblock m are those of
// parity m % 2. The input streams fill their buffers by the buffer rules
// alone, also across picture boundaries, and a picture starts when its first
// macroblock's GMC pass is next and the previous picture has left the
// filter. Only then is the register set copied, or the picture discarded.
module me_sequencer (
    input  wire         clk,
    input  wire         rst,

    // input streams after their port registers
    input  wire         win_valid,
    output wire         win_ready,
    input  wire [255:0] win_data,
    input  wire [1:0]   win_kind,
    input  wire         win_pic_first,
    input  wire [1:0]   win_pic_id,
    input  wire         win_take,
    input  wire         win_take_first,
    input  wire [1:0]   win_take_kind,
    output wire         win_hold,

    input  wire         cur_valid,
    output wire         cur_ready,
    input  wire [127:0] cur_data,
    input  wire         cur_pic_first,
    input  wire [1:0]   cur_pic_id,
    input  wire         cur_take,
    input  wire         cur_take_first,
    output wire         cur_hold,

    input  wire         ivec_valid,
    output wire         ivec_ready,
    input  wire [63:0]  ivec_data,
    input  wire         ivec_pic_first,
    input  wire [1:0]   ivec_pic_id,
    input  wire         ivec_take,
    input  wire         ivec_take_first,
    output wire         ivec_hold,

    // picture start
    input  wire         commit,
    input  wire         shadow_valid,
    output wire         copy,
    output reg          wait_commit,

    // window store fill
    output wire         window_fill_valid,
    input  wire         window_fill_ready,
    output wire         window_fill_strip,
    output wire [8:0]   window_fill_beat,
    output wire [6:0]   window_fill_column,
    output wire [255:0] window_fill_data,

    // tile store fill
    output wire         tile_valid,
    input  wire         tile_ready,
    output wire         tile_buf,
    output wire [5:0]   tile_beat,
    output wire [255:0] tile_data,

    // current macroblock fill
    output wire         cur_fill_valid,
    input  wire         cur_fill_ready,
    output wire         cur_fill_buf,
    output wire [3:0]   cur_fill_row,
    output wire [127:0] cur_fill_data,

    // warp unit
    output reg          warp_start,
    input  wire         warp_idle,
    output reg          warp_buf,
    output reg          warp_pic_first,
    output reg          warp_row_first,
    output reg  [11:0]  warp_tile_x,
    output reg  [11:0]  warp_tile_y,
    input  wire         warp_done,
    input  wire [15:0]  warp_sad,
    input  wire [19:0]  warp_average,

    // search engine
    output wire         pass_valid,
    input  wire         pass_ready,
    output wire [2:0]   pass_part,
    output wire [1:0]   pass_step,
    output wire [19:0]  pass_center,
    output wire [6:0]   pass_column,
    output wire         pass_buf,
    input  wire         res_valid,
    input  wire [2:0]   res_part,
    input  wire [1:0]   res_step,
    input  wire [19:0]  res_center,
    input  wire [3:0]   res_best,

    // decision
    output wire         mb_start,
    output wire         row_first,
    output wire         above_valid,
    output wire         above_right_valid,
    output wire [19:0]  above_b2,
    output wire [19:0]  above_b3,
    output wire [19:0]  above_right_b2,
    output reg  [1:0]   pic_id,
    output reg  [11:0]  mb_index,
    output wire         quarter_valid,
    output reg          gmc_valid,
    output wire [15:0]  gmc_sad,
    output wire [19:0]  gmc_average,
    input  wire         record_valid,
    input  wire [255:0] record,

    // prediction read-out from the current macroblock buffer
    output wire         out_rd_en,
    output wire         out_rd_buf,
    output wire [4:0]   out_rd_word,
    input  wire [63:0]  out_rd_data,

    // output streams toward their port registers
    output wire         dec_valid,
    input  wire         dec_ready,
    output wire [127:0] dec_data,
    output wire         dec_first,
    output wire         dec_last,

    output wire         pred_valid,
    input  wire         pred_ready,
    output wire [127:0] pred_data,
    output wire         pred_first,
    output wire         pred_last
);

    // picture tracking of the input streams

    wire       win_entered;
    wire       cur_entered;
    wire       ivec_entered;
    wire [1:0] win_picture;
    wire [1:0] cur_picture;
    wire [1:0] ivec_picture;
    wire       win_beat_valid;
    wire       win_beat_ready;
    wire       cur_beat_valid;
    wire       cur_beat_ready;
    wire       ivec_beat_valid;
    wire       ivec_beat_ready;
    wire       win_drop;
    wire       cur_drop;
    wire       ivec_drop;

    me_stream_align u_win_align (
        .clk          (clk),
        .rst          (rst),
        .head_valid   (win_valid),
        .head_first   (win_pic_first),
        .head_picture (win_pic_id),
        .head_ready   (win_ready),
        .drop         (win_drop),
        .entered      (win_entered),
        .picture      (win_picture),
        .beat_valid   (win_beat_valid),
        .beat_ready   (win_beat_ready)
    );

    me_stream_align u_cur_align (
        .clk          (clk),
        .rst          (rst),
        .head_valid   (cur_valid),
        .head_first   (cur_pic_first),
        .head_picture (cur_pic_id),
        .head_ready   (cur_ready),
        .drop         (cur_drop),
        .entered      (cur_entered),
        .picture      (cur_picture),
        .beat_valid   (cur_beat_valid),
        .beat_ready   (cur_beat_ready)
    );

    me_stream_align u_ivec_align (
        .clk          (clk),
        .rst          (rst),
        .head_valid   (ivec_valid),
        .head_first   (ivec_pic_first),
        .head_picture (ivec_pic_id),
        .head_ready   (ivec_ready),
        .drop         (ivec_drop),
        .entered      (ivec_entered),
        .picture      (ivec_picture),
        .beat_valid   (ivec_beat_valid),
        .beat_ready   (ivec_beat_ready)
    );

    // Picture q is newer than p when it is one or two pictures ahead modulo
    // 4. The run-ahead bound below keeps the ports within one picture, but a
    // source that breaks it still must not hang the pairing, so at two ahead
    // the larger number counts as newer.
    function newer;
        input [1:0] q;
        input [1:0] p;
        reg [1:0] ahead;
        begin
            ahead = q - p;
            newer = (ahead == 2'd1) | ((ahead == 2'd2) & (q > p));
        end
    endfunction

    // other port has taken the first beat of this port's picture
    function reached;
        input       other_entered;
        input [1:0] other;
        input [1:0] own;
        begin
            reached = other_entered & ((other == own) | (other == own + 2'd1));
        end
    endfunction

    // Pairing. Without valid shadows no picture runs, every port holds at
    // most its first macroblock, and a port whose picture is older than
    // another's drops what it holds and skips on. A drop waits for an empty
    // port register, because the buffers write a beat in two halves and
    // only an empty register means that no beat is half written.
    wire all_entered = win_entered & cur_entered & ivec_entered;
    wire win_older = newer(cur_picture, win_picture) | newer(ivec_picture, win_picture);
    wire cur_older = newer(win_picture, cur_picture) | newer(ivec_picture, cur_picture);
    wire ivec_older = newer(win_picture, ivec_picture) | newer(cur_picture, ivec_picture);
    wire aligned = all_entered & ~win_older & ~cur_older & ~ivec_older;
    wire pairing = ~shadow_valid & all_entered;

    // Run-ahead bound: a port starts a macroblock only once both other ports
    // have reached its picture, so the ports stay within one picture.
    wire win_start_ok = ~win_entered | (shadow_valid & reached(cur_entered, cur_picture, win_picture)
                                        & reached(ivec_entered, ivec_picture, win_picture));
    wire cur_start_ok = ~cur_entered | (shadow_valid & reached(win_entered, win_picture, cur_picture)
                                        & reached(ivec_entered, ivec_picture, cur_picture));
    wire ivec_start_ok = ~ivec_entered | (shadow_valid & reached(win_entered, win_picture, ivec_picture)
                                          & reached(cur_entered, cur_picture, ivec_picture));

    // Picture start, at the GMC launch of a picture's first macroblock once
    // every macroblock of the previous picture has finished its passes
    wire       gmc_candidate;
    wire       gmc_entry_first;
    wire [1:0] gmc_entry_picture;
    reg  [1:0] launched;

    wire drained = (launched == 2'b00);
    wire quiet = ~win_valid & ~cur_valid & ~ivec_valid;
    wire decide = gmc_candidate & gmc_entry_first & drained & (shadow_valid | (aligned & (commit | quiet)));
    wire discard = decide & ~commit & ~shadow_valid;
    wire picture_run = decide & (commit | shadow_valid);

    assign copy = decide & commit;
    assign win_drop = discard | (pairing & win_older & ~win_valid);
    assign cur_drop = discard | (pairing & cur_older & ~cur_valid);
    assign ivec_drop = discard | (pairing & ivec_older & ~ivec_valid);

    always @(posedge clk) begin
        if (rst) begin
            wait_commit <= 1'b1;
        end else if (copy) begin
            wait_commit <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (picture_run) begin
            pic_id <= gmc_entry_picture;
        end
    end

    // window stream: tiles to the tile store, strips and loads to the window

    reg  [1:0] tile_full;
    reg        tile_fill_buf;
    reg  [5:0] tile_count;
    reg        window_full;
    reg  [8:0] window_count;
    reg  [2:0] row_position;

    wire is_tile = win_kind[0];
    wire is_strip = ~win_kind[1];

    assign tile_valid = win_beat_valid & is_tile & ~tile_full[tile_fill_buf];
    assign tile_buf = tile_fill_buf;
    assign tile_beat = tile_count;
    assign tile_data = win_data;

    // The strip of macroblock k goes to column 16 k + 112, which is 16 times
    // the previous position modulo 128.
    assign window_fill_valid = win_beat_valid & ~is_tile & ~window_full;
    assign window_fill_strip = is_strip;
    assign window_fill_beat = window_count;
    assign window_fill_column = {row_position, 4'b0000};
    assign window_fill_data = win_data;

    wire tile_write = tile_valid & tile_ready;
    wire window_write = window_fill_valid & window_fill_ready;
    wire tile_complete = tile_write & (tile_count == 6'd63);
    wire window_complete = window_write & (is_strip ? (window_count[5:0] == 6'd63) : (window_count == 9'd511));

    assign win_beat_ready = tile_write | window_write;

    // current macroblock stream and vector queue

    reg  [1:0] cur_full;
    reg        cur_fill_buffer;
    reg  [3:0] cur_count;

    assign cur_fill_valid = cur_beat_valid & ~cur_full[cur_fill_buffer];
    assign cur_fill_buf = cur_fill_buffer;
    assign cur_fill_row = cur_count;
    assign cur_fill_data = cur_data;
    assign cur_beat_ready = cur_fill_valid & cur_fill_ready;

    wire cur_complete = cur_beat_ready & (cur_count == 4'd15);

    wire [1:0]   ivec_full;
    wire [201:0] entry0;
    wire [201:0] entry1;
    wire         search_release;
    reg          search_buf;

    me_vector_queue u_vector_queue (
        .clk           (clk),
        .rst           (rst),
        .flush         (ivec_drop),
        .beat_valid    (ivec_beat_valid),
        .beat_ready    (ivec_beat_ready),
        .beat_data     ({ivec_pic_id, ivec_pic_first, ivec_data}),
        .release_entry (search_release),
        .release_buf   (search_buf),
        .full          (ivec_full),
        .entry0        (entry0),
        .entry1        (entry1)
    );

    // admission at the pins
    //
    // The pins take the first beat of a tile, fill or current macroblock only
    // when its buffer is free, and the first beat of every macroblock only
    // within the run-ahead bound, because a beat in the port register counts
    // as accepted. We follow the pin order by counting, wait at each section
    // start until the port register is empty, so the state below is up to
    // date, and only then let ready rise. A first-of-picture beat puts the
    // count back in step after a reset.
    reg        win_in_fill;
    reg        win_long;
    reg  [8:0] win_position;
    reg  [3:0] cur_position;
    reg  [1:0] ivec_position;

    wire [8:0] win_last = (win_in_fill & win_long) ? 9'd511 : 9'd63;
    wire       win_section_end = win_take & ~win_take_first & (win_position == win_last);
    wire       win_boundary = win_take ? win_section_end : (win_position == 9'd0);
    wire       win_next_fill = win_section_end ? ~win_in_fill : win_in_fill & ~(win_take & win_take_first);
    wire       win_admit = win_next_fill ? ~window_full : (~tile_full[tile_fill_buf] & win_start_ok);

    assign win_hold = win_boundary & ~(~win_valid & ~win_take & win_admit);

    always @(posedge clk) begin
        if (rst) begin
            win_in_fill <= 1'b0;
            win_position <= 9'd0;
        end else if (win_take) begin
            if (win_take_first) begin
                win_in_fill <= 1'b0;
                win_position <= 9'd1;
            end else if (win_section_end) begin
                win_in_fill <= ~win_in_fill;
                win_position <= 9'd0;
            end else begin
                win_position <= win_position + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (win_take & win_in_fill & (win_position == 9'd0)) begin
            win_long <= win_take_kind[1];
        end
    end

    wire cur_section_end = cur_take & ~cur_take_first & (cur_position == 4'd15);
    wire cur_boundary = cur_take ? cur_section_end : (cur_position == 4'd0);

    assign cur_hold = cur_boundary & ~(~cur_valid & ~cur_take & ~cur_full[cur_fill_buffer] & cur_start_ok);

    always @(posedge clk) begin
        if (rst) begin
            cur_position <= 4'd0;
        end else if (cur_take) begin
            cur_position <= cur_take_first ? 4'd1 : (cur_position + 4'd1);
        end
    end

    wire ivec_section_end = ivec_take & ~ivec_take_first & (ivec_position == 2'd3);
    wire ivec_boundary = ivec_take ? ivec_section_end : (ivec_position == 2'd0);

    assign ivec_hold = ivec_boundary & ~(~ivec_valid & ~ivec_take & ivec_start_ok);

    always @(posedge clk) begin
        if (rst) begin
            ivec_position <= 2'd0;
        end else if (ivec_take) begin
            ivec_position <= ivec_take_first ? 2'd1 : (ivec_position + 2'd1);
        end
    end

    // GMC pass

    reg        gmc_buf;
    reg        gmc_busy;
    reg  [1:0] gmc_done;
    reg [15:0] gmc_sad_held [0:1];
    reg [19:0] gmc_average_held [0:1];

    wire [201:0] gmc_entry = gmc_buf ? entry1 : entry0;

    assign gmc_candidate = ~gmc_busy & warp_idle & ~gmc_done[gmc_buf]
                           & tile_full[gmc_buf] & cur_full[gmc_buf] & ivec_full[gmc_buf];
    assign gmc_entry_first = gmc_entry[199];
    assign gmc_entry_picture = gmc_entry[201:200];

    wire gmc_launch = gmc_candidate & (~gmc_entry_first | picture_run);

    always @(posedge clk) begin
        if (rst) begin
            warp_start <= 1'b0;
            gmc_buf <= 1'b0;
            gmc_busy <= 1'b0;
        end else begin
            warp_start <= gmc_launch;
            if (gmc_launch) begin
                gmc_buf <= ~gmc_buf;
                gmc_busy <= 1'b1;
            end else if (warp_done) begin
                gmc_busy <= 1'b0;
            end
        end
    end

    // tile origin from beat 3, row start from beat 1
    always @(posedge clk) begin
        if (gmc_launch) begin
            warp_buf <= gmc_buf;
            warp_pic_first <= gmc_entry_first;
            warp_row_first <= gmc_entry[112];
            warp_tile_x <= gmc_entry[186:175];
            warp_tile_y <= gmc_entry[198:187];
        end
        if (warp_done) begin
            gmc_sad_held[warp_buf] <= warp_sad;
            gmc_average_held[warp_buf] <= warp_average;
        end
    end

    // search, decision and prediction passes

    localparam IDLE = 2'd0;
    localparam PASSES = 2'd1;
    localparam PREDICT = 2'd2;

    reg  [1:0]  search_state;
    reg  [2:0]  issue_part;
    reg         quarter_issue;
    reg         issue_done;
    reg  [6:0]  half_back;
    reg  [19:0] half_best [0:6];
    reg  [6:0]  window_column;
    reg  [255:0] decided;
    reg         decided_buf;
    reg  [2:0]  predict_issue;
    reg  [2:0]  predict_back;
    reg         dec_pending;
    reg         dec_beat;
    reg  [1:0]  dec_sent;
    reg  [1:0]  pred_done;

    wire [201:0] search_entry = search_buf ? entry1 : entry0;

    // The GMC result of a buffer stays until its prediction has been read
    // out, so the macroblock two places later starts only after that.
    assign mb_start = (search_state == IDLE) & window_full & gmc_done[search_buf] & ~pred_done[search_buf]
                      & ivec_full[search_buf] & ~dec_pending;

    // context of the macroblock, held for its whole search
    assign row_first = search_entry[112];
    assign above_valid = search_entry[113];
    assign above_right_valid = search_entry[114];
    assign above_b2 = search_entry[134:115];
    assign above_b3 = search_entry[154:135];
    assign above_right_b2 = search_entry[174:155];
    assign gmc_sad = gmc_sad_held[search_buf];
    assign gmc_average = gmc_average_held[search_buf];

    // integer vector of a partition, as a quarter-sample centre
    function [19:0] half_center;
        input [201:0] entry;
        input [2:0]   part;
        reg   [15:0]  vector;
        begin
            case (part)
                3'd0: vector = entry[15:0];
                3'd1: vector = entry[31:16];
                3'd2: vector = entry[47:32];
                3'd3: vector = entry[63:48];
                3'd4: vector = entry[79:64];
                3'd5: vector = entry[95:80];
                default: vector = entry[111:96];
            endcase
            half_center = {vector[15:8], 2'b00, vector[7:0], 2'b00};
        end
    endfunction

    // decided vector of a partition from the record
    function [19:0] decided_center;
        input [255:0] rec;
        input [2:0]   part;
        begin
            case (part)
                3'd0: decided_center = rec[35:16];
                3'd1: decided_center = rec[55:36];
                3'd2: decided_center = rec[75:56];
                3'd3: decided_center = rec[95:76];
                3'd4: decided_center = rec[115:96];
                3'd5: decided_center = rec[147:128];
                default: decided_center = rec[167:148];
            endcase
        end
    endfunction

    // Search passes: seven half steps, then seven quarter steps, each
    // waiting for the half result of its partition. Reads of the seven-entry
    // arrays are written out for all eight part codes, so none can fall past
    // their end.
    wire [2:0]  search_part = issue_part;
    wire [7:0]  half_ready = {1'b0, half_back};
    wire        search_pending = (search_state == PASSES) & ~issue_done
                                 & (~quarter_issue | half_ready[search_part]);

    reg  [19:0] quarter_center;

    always @(*) begin
        case (search_part)
            3'd0: quarter_center = half_best[0];
            3'd1: quarter_center = half_best[1];
            3'd2: quarter_center = half_best[2];
            3'd3: quarter_center = half_best[3];
            3'd4: quarter_center = half_best[4];
            3'd5: quarter_center = half_best[5];
            default: quarter_center = half_best[6];
        endcase
    end

    // Prediction passes by mode: frame one, four-vector four, field two
    wire [1:0]  mode = decided[1:0];
    wire [2:0]  predict_total = (mode == 2'd0) ? 3'd1 : (mode == 2'd1) ? 3'd4 : 3'd2;
    wire [2:0]  predict_part = (mode == 2'd0) ? 3'd0 : (mode == 2'd1) ? (predict_issue + 3'd1)
                               : (predict_issue + 3'd5);
    wire        predict_pending = (search_state == PREDICT) & (predict_issue != predict_total);

    assign pass_valid = search_pending | predict_pending;
    assign pass_part = predict_pending ? predict_part : search_part;
    assign pass_step = predict_pending ? 2'd0 : quarter_issue ? 2'd1 : 2'd2;
    assign pass_center = predict_pending ? decided_center(decided, predict_part)
                         : quarter_issue ? quarter_center
                         : half_center(search_entry, search_part);
    assign pass_column = window_column;
    assign pass_buf = search_buf;

    wire pass_taken = pass_valid & pass_ready;

    // half-step best as the quarter-step centre: index 3 (dy + 1) + (dx + 1)
    reg [9:0] step_x;
    reg [9:0] step_y;

    always @(*) begin
        case (res_best)
            4'd0, 4'd3, 4'd6: step_x = 10'h3fe;
            4'd2, 4'd5, 4'd8: step_x = 10'h002;
            default: step_x = 10'h000;
        endcase
        case (res_best)
            4'd0, 4'd1, 4'd2: step_y = 10'h3fe;
            4'd6, 4'd7, 4'd8: step_y = 10'h002;
            default: step_y = 10'h000;
        endcase
    end

    wire half_result = res_valid & (res_step == 2'd2);
    wire predict_result = res_valid & (res_step == 2'd0);
    wire gmc_decided = record_valid & (record[1:0] == 2'd3);
    wire last_predict = predict_result & (search_state == PREDICT) & (predict_back + 3'd1 == predict_total);

    assign quarter_valid = res_valid & (res_step == 2'd1);
    assign search_release = last_predict | ((search_state == PASSES) & gmc_decided);

    always @(posedge clk) begin
        if (half_result) begin
            half_best[res_part] <= {res_center[19:10] + step_y, res_center[9:0] + step_x};
        end
        if (record_valid) begin
            decided <= record;
            decided_buf <= search_buf;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            search_state <= IDLE;
            search_buf <= 1'b0;
            issue_part <= 3'd0;
            quarter_issue <= 1'b0;
            issue_done <= 1'b0;
            half_back <= 7'd0;
            predict_issue <= 3'd0;
            predict_back <= 3'd0;
            gmc_valid <= 1'b0;
            mb_index <= 12'd0;
        end else begin
            gmc_valid <= mb_start;
            case (search_state)
                IDLE: begin
                    if (mb_start) begin
                        search_state <= PASSES;
                        issue_part <= 3'd0;
                        quarter_issue <= 1'b0;
                        issue_done <= 1'b0;
                        half_back <= 7'd0;
                    end
                end
                PASSES: begin
                    if (pass_taken & (issue_part == 3'd6)) begin
                        issue_part <= 3'd0;
                        quarter_issue <= 1'b1;
                        issue_done <= quarter_issue;
                    end else if (pass_taken) begin
                        issue_part <= issue_part + 3'd1;
                    end
                    if (half_result) begin
                        half_back[res_part] <= 1'b1;
                    end
                    if (gmc_decided) begin
                        search_state <= IDLE;
                        search_buf <= ~search_buf;
                    end else if (record_valid) begin
                        search_state <= PREDICT;
                        predict_issue <= 3'd0;
                        predict_back <= 3'd0;
                    end
                end
                default: begin
                    if (pass_taken) begin
                        predict_issue <= predict_issue + 3'd1;
                    end
                    if (predict_result) begin
                        predict_back <= predict_back + 3'd1;
                    end
                    if (last_predict) begin
                        search_state <= IDLE;
                        search_buf <= ~search_buf;
                    end
                end
            endcase

            if (picture_run) begin
                mb_index <= 12'd0;
            end else if (mb_start) begin
                mb_index <= mb_index + 12'd1;
            end
        end
    end

    // buffer bookkeeping

    wire readout_done;
    reg  readout_buf;

    always @(posedge clk) begin
        if (rst) begin
            tile_full <= 2'b00;
            tile_fill_buf <= 1'b0;
            tile_count <= 6'd0;
            window_full <= 1'b0;
            window_count <= 9'd0;
            row_position <= 3'd0;
            cur_full <= 2'b00;
            cur_fill_buffer <= 1'b0;
            cur_count <= 4'd0;
            gmc_done <= 2'b00;
            pred_done <= 2'b00;
            launched <= 2'b00;
        end else begin
            // tiles
            if (tile_write) begin
                tile_count <= tile_count + 6'd1;
            end
            if (tile_complete) begin
                tile_fill_buf <= ~tile_fill_buf;
            end
            if (tile_complete & ~tile_fill_buf) begin
                tile_full[0] <= 1'b1;
            end else if (warp_done & ~warp_buf) begin
                tile_full[0] <= 1'b0;
            end
            if (tile_complete & tile_fill_buf) begin
                tile_full[1] <= 1'b1;
            end else if (warp_done & warp_buf) begin
                tile_full[1] <= 1'b0;
            end

            // window
            if (window_complete) begin
                window_count <= 9'd0;
            end else if (window_write) begin
                window_count <= window_count + 9'd1;
            end
            if (window_complete) begin
                window_full <= 1'b1;
                row_position <= is_strip ? (row_position + 3'd1) : 3'd0;
            end else if (search_release) begin
                window_full <= 1'b0;
            end

            // current macroblock
            if (cur_beat_ready) begin
                cur_count <= cur_count + 4'd1;
            end
            if (cur_complete) begin
                cur_fill_buffer <= ~cur_fill_buffer;
            end
            if (cur_complete & ~cur_fill_buffer) begin
                cur_full[0] <= 1'b1;
            end else if (readout_done & ~readout_buf) begin
                cur_full[0] <= 1'b0;
            end
            if (cur_complete & cur_fill_buffer) begin
                cur_full[1] <= 1'b1;
            end else if (readout_done & readout_buf) begin
                cur_full[1] <= 1'b0;
            end

            // GMC results, kept until the read-out
            if (warp_done & ~warp_buf) begin
                gmc_done[0] <= 1'b1;
            end else if (readout_done & ~readout_buf) begin
                gmc_done[0] <= 1'b0;
            end
            if (warp_done & warp_buf) begin
                gmc_done[1] <= 1'b1;
            end else if (readout_done & readout_buf) begin
                gmc_done[1] <= 1'b0;
            end

            // prediction in the spare words
            if (search_release & ~search_buf) begin
                pred_done[0] <= 1'b1;
            end else if (readout_done & ~readout_buf) begin
                pred_done[0] <= 1'b0;
            end
            if (search_release & search_buf) begin
                pred_done[1] <= 1'b1;
            end else if (readout_done & readout_buf) begin
                pred_done[1] <= 1'b0;
            end

            // macroblocks between GMC launch and the end of their passes
            if (gmc_launch & ~gmc_buf) begin
                launched[0] <= 1'b1;
            end else if (search_release & ~search_buf) begin
                launched[0] <= 1'b0;
            end
            if (gmc_launch & gmc_buf) begin
                launched[1] <= 1'b1;
            end else if (search_release & search_buf) begin
                launched[1] <= 1'b0;
            end

            // what a dropped stream held, before any macroblock of it launched
            if (win_drop) begin
                tile_full <= 2'b00;
                tile_fill_buf <= 1'b0;
                tile_count <= 6'd0;
                window_full <= 1'b0;
                window_count <= 9'd0;
                row_position <= 3'd0;
            end
            if (cur_drop) begin
                cur_full <= 2'b00;
                cur_fill_buffer <= 1'b0;
                cur_count <= 4'd0;
            end
        end
    end

    // pass column (56 + 16 k) mod 128 of the macroblock in the window
    always @(posedge clk) begin
        if (mb_start) begin
            window_column <= {row_position, 4'b0000} + 7'd56;
        end
    end

    // decision beats

    assign dec_valid = dec_pending;
    assign dec_data = dec_beat ? decided[255:128] : decided[127:0];
    assign dec_first = ~dec_beat;
    assign dec_last = dec_beat;

    wire dec_taken = dec_valid & dec_ready;

    always @(posedge clk) begin
        if (rst) begin
            dec_pending <= 1'b0;
            dec_beat <= 1'b0;
            dec_sent <= 2'b00;
        end else begin
            if (record_valid) begin
                dec_pending <= 1'b1;
                dec_beat <= 1'b0;
            end else if (dec_taken & dec_beat) begin
                dec_pending <= 1'b0;
            end else if (dec_taken) begin
                dec_beat <= 1'b1;
            end

            if (dec_taken & dec_beat & ~decided_buf) begin
                dec_sent[0] <= 1'b1;
            end else if (readout_done & ~readout_buf) begin
                dec_sent[0] <= 1'b0;
            end
            if (dec_taken & dec_beat & decided_buf) begin
                dec_sent[1] <= 1'b1;
            end else if (readout_done & readout_buf) begin
                dec_sent[1] <= 1'b0;
            end
        end
    end

    // prediction read-out

    wire readout_busy;
    // The last dec beat must stand at the pins before pred_first does, so we
    // also wait for the dec port's skid register to empty.
    wire readout_start = ~readout_busy & pred_done[readout_buf] & dec_sent[readout_buf] & dec_ready;

    always @(posedge clk) begin
        if (rst) begin
            readout_buf <= 1'b0;
        end else if (readout_done) begin
            readout_buf <= ~readout_buf;
        end
    end

    me_pred_readout u_readout (
        .clk       (clk),
        .rst       (rst),
        .start     (readout_start),
        .start_buf (readout_buf),
        .busy      (readout_busy),
        .done      (readout_done),
        .rd_en     (out_rd_en),
        .rd_buf    (out_rd_buf),
        .rd_word   (out_rd_word),
        .rd_data   (out_rd_data),
        .out_valid (pred_valid),
        .out_ready (pred_ready),
        .out_data  (pred_data),
        .out_first (pred_first),
        .out_last  (pred_last)
    );

endmodule
