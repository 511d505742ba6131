// Search engine: pass control, row select, half-sample filters, quarter stages and candidate engine
//
// Each cycle of a pass reads one region row and pushes it through a fixed
// pipeline, and a tag that travels with the row step tells each stage what to
// do. Output row j of vertical origin p leaves when region row j + 4 + p
// enters, so strips and passes follow each other without a drain. A
// prediction pass writes candidate 4 to the spare words and reads no current
// rows, because the buffer has one port, so its SADs are 0.
module me_search_engine #(
    parameter ROW_WIDTH = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         pass_valid,
    output wire         pass_ready,
    input  wire [2:0]   pass_part,
    input  wire [1:0]   pass_step,
    input  wire [19:0]  pass_center,
    input  wire [6:0]   pass_column,
    input  wire         pass_buf,
    input  wire         pass_rounding,

    output wire         win_rd_en,
    output wire [3:0]   win_rd_group,
    output wire [6:0]   win_rd_row,
    input  wire [255:0] win_rd_row0,
    input  wire [255:0] win_rd_row1,

    output reg          cur_rd_en,
    output reg          cur_rd_buf,
    output reg  [4:0]   cur_rd_word,
    input  wire [63:0]  cur_rd_data,

    output reg          pred_wr_en,
    output reg          pred_wr_buf,
    output reg  [4:0]   pred_wr_word,
    output reg  [63:0]  pred_wr_data,

    output wire         res_valid,
    output reg  [2:0]   res_part,
    output reg  [1:0]   res_step,
    output reg  [19:0]  res_center,
    output wire [143:0] res_sad,
    output wire [3:0]   res_best,
    output wire         busy
);

    localparam integer ROW_BITS = 8 * ROW_WIDTH;
    localparam integer LANES = 3 * ROW_WIDTH;

    // Pipeline position of a row step, in cycles after its window read:
    // 3 read data, 4 span, 5 horizontal tap pairs, 7 horizontal halves,
    // 8 history slot 0, 12 slot 4 and the vertical selects, 13 vertical tap
    // pairs, 15 vertical halves and current row data, 16 candidates,
    // 17 difference pairs, 18 row sums, 19 totals complete, 20 result.
    localparam integer DEPTH = 20;

    // tag fields
    localparam integer T_OFFSET = 0;
    localparam integer T_CONFIG = 3;
    localparam integer T_ROUNDING = 6;
    localparam integer T_HORIZONTAL = 7;
    localparam integer T_VERTICAL = 16;
    localparam integer T_PREDICT = 25;
    localparam integer T_CODE0 = 26;
    localparam integer T_CODE1 = 29;
    localparam integer T_FIRST = 32;
    localparam integer T_LAST = 33;
    localparam integer T_MB_ROW = 34;
    localparam integer T_WORD = 38;
    localparam integer T_UPPER = 39;
    localparam integer T_ROW = 40;
    localparam integer T_BUF = 44;
    localparam integer TAG_BITS = 45;

    wire       pipe_clk;
    wire       pipe_enable;
    wire       control_active;

    // pass control
    wire [2:0]  step_offset;
    wire [2:0]  step_config;
    wire        step_rounding;
    wire [8:0]  step_horizontal;
    wire [8:0]  step_vertical;
    wire        step_predict;
    wire [2:0]  step_code0;
    wire [2:0]  step_code1;
    wire        step_first;
    wire        step_last;
    wire [3:0]  step_mb_row;
    wire        step_word;
    wire        step_upper;
    wire [3:0]  step_row;
    wire        step_buf;
    wire        result_load;
    wire [2:0]  result_part;
    wire [1:0]  result_step;
    wire [19:0] result_center;

    me_pass_control #(
        .ROW_WIDTH (ROW_WIDTH)
    ) u_control (
        .clk             (clk),
        .rst             (rst),
        .pass_valid      (pass_valid),
        .pass_ready      (pass_ready),
        .pass_part       (pass_part),
        .pass_step       (pass_step),
        .pass_center     (pass_center),
        .pass_column     (pass_column),
        .pass_buf        (pass_buf),
        .pass_rounding   (pass_rounding),
        .step_valid      (win_rd_en),
        .step_group      (win_rd_group),
        .step_window_row (win_rd_row),
        .step_offset     (step_offset),
        .step_config     (step_config),
        .step_rounding   (step_rounding),
        .step_horizontal (step_horizontal),
        .step_vertical   (step_vertical),
        .step_predict    (step_predict),
        .step_code0      (step_code0),
        .step_code1      (step_code1),
        .step_first      (step_first),
        .step_last       (step_last),
        .step_mb_row     (step_mb_row),
        .step_word       (step_word),
        .step_upper      (step_upper),
        .step_row        (step_row),
        .step_buf        (step_buf),
        .result_take     (result_load),
        .result_part     (result_part),
        .result_step     (result_step),
        .result_center   (result_center),
        .active          (control_active)
    );

    // tag pipeline: valid bits on the free clock, fields behind the gate
    wire [TAG_BITS-1:0] step_tag = {
        step_buf, step_row, step_upper, step_word, step_mb_row, step_last,
        step_first, step_code1, step_code0, step_predict, step_vertical,
        step_horizontal, step_rounding, step_config, step_offset
    };

    reg [TAG_BITS-1:0] tag [1:DEPTH];
    reg [DEPTH:1]      live;

    integer stage;

    always @(posedge pipe_clk) begin
        tag[1] <= step_tag;
        for (stage = 2; stage <= DEPTH; stage = stage + 1) begin
            tag[stage] <= tag[stage-1];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            live <= {DEPTH{1'b0}};
        end else begin
            live <= {live[DEPTH-1:1], win_rd_en};
        end
    end

    assign pipe_enable = win_rd_en | (|live);
    assign busy = control_active | (|live);

    me_clock_gate u_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // row select, positions 3 to 5
    wire [36*ROW_WIDTH-1:0]    pairs0;
    wire [36*ROW_WIDTH-1:0]    pairs1;
    wire [8*(ROW_WIDTH+2)-1:0] integers;

    me_row_select #(
        .ROW_WIDTH (ROW_WIDTH)
    ) u_select (
        .clk         (pipe_clk),
        .offset      (tag[2][T_OFFSET +: 3]),
        .config_code (tag[3][T_CONFIG +: 3]),
        .row         (win_rd_row0),
        .pairs0      (pairs0),
        .pairs1      (pairs1),
        .integers    (integers)
    );

    // horizontal eight-taps, positions 5 to 7
    wire [ROW_BITS-1:0] across0;
    wire [ROW_BITS-1:0] across1;

    genvar lane;
    genvar index;

    generate
        for (lane = 0; lane < ROW_WIDTH; lane = lane + 1) begin : g_across
            me_half_filter u_first (
                .clk      (pipe_clk),
                .rounding (tag[5][T_ROUNDING]),
                .pairs    (pairs0[36*lane +: 36]),
                .half     (across0[8*lane +: 8])
            );

            me_half_filter u_second (
                .clk      (pipe_clk),
                .rounding (tag[5][T_ROUNDING]),
                .pairs    (pairs1[36*lane +: 36]),
                .half     (across1[8*lane +: 8])
            );
        end
    endgenerate

    // integer samples of region columns k0 to k0 + ROW_WIDTH + 1, beside the filters
    reg  [8*(ROW_WIDTH+2)-1:0] integers_q1;
    reg  [8*(ROW_WIDTH+2)-1:0] integers_q2;

    always @(posedge pipe_clk) begin
        integers_q1 <= integers;
        integers_q2 <= integers_q1;
    end

    // horizontal phases, position 7, into history slot 0
    wire [8*LANES-1:0] newest;

    generate
        for (index = 0; index < 3; index = index + 1) begin : g_horizontal
            me_quarter_stage #(
                .LANES (ROW_WIDTH)
            ) u_phase (
                .clk            (pipe_clk),
                .early_rounding (tag[6][T_ROUNDING]),
                .early_origin   (tag[6][T_HORIZONTAL + 3*index + 2]),
                .early_phase    (tag[6][T_HORIZONTAL + 3*index +: 2]),
                .near0          (integers_q2[0 +: ROW_BITS]),
                .far0           (integers_q2[8 +: ROW_BITS]),
                .half0          (across0),
                .near1          (integers_q2[8 +: ROW_BITS]),
                .far1           (integers_q2[16 +: ROW_BITS]),
                .half1          (across1),
                .value          (newest[ROW_BITS*index +: ROW_BITS])
            );
        end
    endgenerate

    // vertical history and selects, positions 12 to 13
    wire [36*LANES-1:0] down_pairs0;
    wire [36*LANES-1:0] down_pairs1;
    wire [8*LANES-1:0]  near;
    wire [8*LANES-1:0]  far;

    me_vertical_select #(
        .ROW_WIDTH (ROW_WIDTH)
    ) u_history (
        .clk         (pipe_clk),
        .newest      (newest),
        .early_code0 (tag[11][T_CODE0 +: 3]),
        .early_code1 (tag[11][T_CODE1 +: 3]),
        .pairs0      (down_pairs0),
        .pairs1      (down_pairs1),
        .near        (near),
        .far         (far)
    );

    // vertical eight-taps, positions 13 to 15
    wire [8*LANES-1:0] down0;
    wire [8*LANES-1:0] down1;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_down
            me_half_filter u_first (
                .clk      (pipe_clk),
                .rounding (tag[13][T_ROUNDING]),
                .pairs    (down_pairs0[36*lane +: 36]),
                .half     (down0[8*lane +: 8])
            );

            me_half_filter u_second (
                .clk      (pipe_clk),
                .rounding (tag[13][T_ROUNDING]),
                .pairs    (down_pairs1[36*lane +: 36]),
                .half     (down1[8*lane +: 8])
            );
        end
    endgenerate

    // vertical phases, position 15
    wire [9*ROW_BITS-1:0] candidates;

    generate
        for (index = 0; index < 9; index = index + 1) begin : g_vertical
            localparam integer COLUMN = index % 3;
            localparam integer ROW = index / 3;

            me_quarter_stage #(
                .LANES (ROW_WIDTH)
            ) u_phase (
                .clk            (pipe_clk),
                .early_rounding (tag[14][T_ROUNDING]),
                .early_origin   (tag[14][T_VERTICAL + 3*ROW + 2]),
                .early_phase    (tag[14][T_VERTICAL + 3*ROW +: 2]),
                .near0          (near[ROW_BITS*COLUMN +: ROW_BITS]),
                .far0           (far[ROW_BITS*COLUMN +: ROW_BITS]),
                .half0          (down0[ROW_BITS*COLUMN +: ROW_BITS]),
                .near1          (near[ROW_BITS*COLUMN +: ROW_BITS]),
                .far1           (far[ROW_BITS*COLUMN +: ROW_BITS]),
                .half1          (down1[ROW_BITS*COLUMN +: ROW_BITS]),
                .value          (candidates[ROW_BITS*index +: ROW_BITS])
            );
        end
    endgenerate

    // current row read; its data lands at position 15 and is registered beside the SAD lanes
    wire measure_row = ~tag[11][T_PREDICT] & (tag[11][T_CODE0 +: 3] != 3'd7);

    always @(posedge clk) begin
        if (rst) begin
            cur_rd_en <= 1'b0;
        end else begin
            cur_rd_en <= live[11] & measure_row;
        end
    end

    always @(posedge pipe_clk) begin
        cur_rd_buf <= tag[11][T_BUF];
        cur_rd_word <= {tag[11][T_MB_ROW +: 4], tag[11][T_WORD]};
    end

    // candidate engine, positions 16 to 20
    wire [8:0] origins = {
        {3{tag[15][T_VERTICAL + 8]}},
        {3{tag[15][T_VERTICAL + 5]}},
        {3{tag[15][T_VERTICAL + 2]}}
    };

    me_candidate_engine #(
        .ROW_WIDTH (ROW_WIDTH)
    ) u_engine (
        .clk         (clk),
        .pipe_clk    (pipe_clk),
        .rst         (rst),
        .row_valid   (live[15]),
        .row_first   (tag[15][T_FIRST]),
        .row_last    (tag[15][T_LAST]),
        .measure     (~tag[15][T_PREDICT]),
        .upper_half  (tag[15][T_UPPER]),
        .active0     (tag[15][T_CODE0 +: 3] != 3'd7),
        .active1     (tag[15][T_CODE1 +: 3] != 3'd7),
        .origin      (origins),
        .candidates  (candidates),
        .cur_data    (cur_rd_data),
        .result_load (result_load),
        .res_valid   (res_valid),
        .res_sad     (res_sad),
        .res_best    (res_best)
    );

    // The decision decodes res_part into its slots in every cycle, valid or
    // not, so part and step are reset and never unknown.
    always @(posedge clk) begin
        if (rst) begin
            res_part <= 3'd0;
            res_step <= 2'd0;
        end else if (result_load) begin
            res_part <= result_part;
            res_step <= result_step;
        end
    end

    always @(posedge clk) begin
        if (result_load) begin
            res_center <= result_center;
        end
    end

    // prediction write of candidate 4, position 16
    wire [ROW_BITS-1:0] centre = candidates[4*ROW_BITS +: ROW_BITS];
    wire predict_row = live[16] & tag[16][T_PREDICT] & (tag[16][T_CODE0 +: 3] != 3'd7);

    generate
        if (ROW_WIDTH == 8) begin : g_whole
            always @(posedge clk) begin
                if (rst) begin
                    pred_wr_en <= 1'b0;
                end else begin
                    pred_wr_en <= predict_row;
                end
            end

            always @(posedge pipe_clk) begin
                pred_wr_data <= centre;
            end
        end else begin : g_half
            // An even strip's row is half a word, and the buffer has no byte
            // mask, so it waits here for the odd strip's matching row.
            reg [31:0] pending [0:15];
            wire odd = tag[16][T_CONFIG];
            wire [3:0] row = tag[16][T_ROW +: 4];

            always @(posedge pipe_clk) begin
                if (predict_row & ~odd) begin
                    pending[row] <= centre;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    pred_wr_en <= 1'b0;
                end else begin
                    pred_wr_en <= predict_row & odd;
                end
            end

            always @(posedge pipe_clk) begin
                pred_wr_data <= {centre, pending[row]};
            end
        end
    endgenerate

    always @(posedge pipe_clk) begin
        pred_wr_buf <= tag[16][T_BUF];
        pred_wr_word <= {tag[16][T_MB_ROW +: 4], tag[16][T_WORD]};
    end

endmodule
