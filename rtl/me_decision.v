// Mode decision of one macroblock.
//
// Each quarter-step result waits in its partition's slot until its predictor
// is known. One shared pipeline then turns it into a decided vector and its
// cost J, through code length classes, a table of LAMBDA times each length
// built at mb_start, and the least of the nine costs. The blocks go through in
// order, each after the block before it is decided, and the mode is chosen
// once the seven partitions and the GMC result are in.
module me_decision (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         mb_start,
    input  wire         row_first,
    input  wire         above_valid,
    input  wire         above_right_valid,
    input  wire [19:0]  above_b2,
    input  wire [19:0]  above_b3,
    input  wire [19:0]  above_right_b2,
    input  wire [7:0]   lambda,
    input  wire [2:0]   f_code,
    input  wire [1:0]   pic_id,
    input  wire [11:0]  mb_index,

    input  wire         quarter_valid,
    input  wire [2:0]   quarter_part,
    input  wire [19:0]  quarter_center,
    input  wire [143:0] quarter_sad,

    input  wire         gmc_valid,
    input  wire [15:0]  gmc_sad,
    input  wire [19:0]  gmc_average,

    output reg          record_valid,
    output wire [255:0] record
);

    localparam [2:0] PART_FRAME = 3'd0;
    localparam [2:0] PART_BLOCK0 = 3'd1;
    localparam [2:0] PART_BLOCK3 = 3'd4;
    localparam [2:0] PART_TOP = 3'd5;

    localparam [1:0] MODE_FRAME = 2'd0;
    localparam [1:0] MODE_FOUR = 2'd1;
    localparam [1:0] MODE_FIELD = 2'd2;
    localparam [1:0] MODE_GMC = 2'd3;

    genvar item;
    genvar slot;

    // ------------------------------------------------------------------
    // Macroblock context

    reg        active;
    reg        left_valid;
    reg        up_valid;
    reg        up_right_valid;
    reg [19:0] up_b2;
    reg [19:0] up_b3;
    reg [19:0] up_right_b2;
    reg [7:0]  lambda_value;
    reg [2:0]  extra;
    reg [1:0]  picture;
    reg [11:0] index_in_picture;
    reg [19:0] left_b1;
    reg [19:0] left_b3;

    wire decide_now;
    wire context_clk;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (mb_start) begin
            active <= 1'b1;
        end else if (decide_now) begin
            active <= 1'b0;
        end
    end

    me_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (mb_start),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always @(posedge context_clk) begin
        left_valid <= ~row_first;
        up_valid <= above_valid;
        up_right_valid <= above_right_valid;
        up_b2 <= above_b2;
        up_b3 <= above_b3;
        up_right_b2 <= above_right_b2;
        lambda_value <= lambda;
        extra <= (f_code == 3'd0) ? 3'd0 : f_code - 3'd1;
        picture <= pic_id;
        index_in_picture <= mb_index;
    end

    // ------------------------------------------------------------------
    // LAMBDA times length table

    reg        table_busy;
    reg        table_ready;
    reg [2:0]  table_count;
    reg [12:0] lambda_length [0:7];
    reg [4:0]  entry_length;

    always @(*) begin
        case (table_count)
            3'd0: entry_length = 5'd1;
            3'd1: entry_length = 5'd3 + {2'd0, extra};
            3'd2: entry_length = 5'd4 + {2'd0, extra};
            3'd3: entry_length = 5'd5 + {2'd0, extra};
            3'd4: entry_length = 5'd7 + {2'd0, extra};
            3'd5: entry_length = 5'd8 + {2'd0, extra};
            3'd6: entry_length = 5'd10 + {2'd0, extra};
            default: entry_length = 5'd11 + {2'd0, extra};
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            table_busy <= 1'b0;
            table_ready <= 1'b0;
            table_count <= 3'd0;
        end else if (mb_start) begin
            table_busy <= 1'b1;
            table_ready <= 1'b0;
            table_count <= 3'd0;
        end else if (table_busy) begin
            table_count <= table_count + 3'd1;
            if (table_count == 3'd7) begin
                table_busy <= 1'b0;
                table_ready <= 1'b1;
            end
        end
    end

    wire [12:0] entry_product = lambda_value * entry_length;

    generate
        for (item = 0; item < 8; item = item + 1) begin : g_table
            always @(posedge clk) begin
                if (table_busy && table_count == item) begin
                    lambda_length[item] <= entry_product;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Partition slots

    reg [6:0] received;
    reg [6:0] picked;
    reg [6:0] done;

    wire [7:0]   quarter_slot = {7'd0, quarter_valid} << quarter_part;
    wire [139:0] slot_center;
    wire [143:0] slot_sad [0:6];

    always @(posedge clk) begin
        if (rst || mb_start) begin
            received <= 7'd0;
        end else begin
            received <= received | quarter_slot[6:0];
        end
    end

    // A block SAD is at most 64 x 255 and a field SAD 128 x 255, so block
    // slots keep 14 bits a candidate and field slots 15.
    generate
        for (slot = 0; slot < 7; slot = slot + 1) begin : g_slot
            localparam WIDTH = (slot == 0) ? 16 : (slot <= 4) ? 14 : 15;

            wire                   slot_clk;
            reg  [19:0]            center;
            reg  [9 * WIDTH - 1:0] sad;

            me_clock_gate u_gate (
                .clk         (clk),
                .enable      (quarter_slot[slot]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                center <= quarter_center;
            end

            for (item = 0; item < 9; item = item + 1) begin : g_item
                always @(posedge slot_clk) begin
                    sad[WIDTH * item +: WIDTH] <= quarter_sad[16 * item +: WIDTH];
                end

                assign slot_sad[slot][16 * item +: WIDTH] = sad[WIDTH * item +: WIDTH];

                if (WIDTH < 16) begin : g_pad
                    assign slot_sad[slot][16 * item + WIDTH +: 16 - WIDTH] = {(16 - WIDTH){1'b0}};
                end
            end

            assign slot_center[20 * slot +: 20] = center;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Frame and block predictors

    reg        frame_job;
    reg        frame_ready;
    reg [19:0] frame_predictor;
    reg        block_job;
    reg [2:0]  block_job_part;
    reg        block_ready;
    reg [2:0]  block_ready_part;
    reg [19:0] block_predictor;
    reg [19:0] decided [0:6];

    reg [19:0] median_first;
    reg [19:0] median_second;
    reg [19:0] median_third;
    reg        median_first_valid;
    reg        median_second_valid;
    reg        median_third_valid;
    wire [19:0] median;

    always @(*) begin
        median_first_valid = 1'b1;
        median_second_valid = 1'b1;
        median_third_valid = 1'b1;
        if (frame_job) begin
            median_first = left_b1;
            median_second = up_b2;
            median_third = up_right_b2;
            median_first_valid = left_valid;
            median_second_valid = up_valid;
            median_third_valid = up_right_valid;
        end else if (block_job_part == 3'd2) begin
            median_first = decided[1];
            median_second = up_b3;
            median_third = up_right_b2;
            median_second_valid = up_valid;
            median_third_valid = up_right_valid;
        end else if (block_job_part == 3'd3) begin
            median_first = left_b3;
            median_second = decided[1];
            median_third = decided[2];
            median_first_valid = left_valid;
        end else begin
            median_first = decided[3];
            median_second = decided[1];
            median_third = decided[2];
        end
    end

    me_median3 u_median (
        .first        (median_first),
        .second       (median_second),
        .third        (median_third),
        .first_valid  (median_first_valid),
        .second_valid (median_second_valid),
        .third_valid  (median_third_valid),
        .median       (median)
    );

    always @(posedge clk) begin
        if (rst) begin
            frame_job <= 1'b0;
            frame_ready <= 1'b0;
        end else if (mb_start) begin
            frame_job <= 1'b1;
            frame_ready <= 1'b0;
        end else if (frame_job) begin
            frame_job <= 1'b0;
            frame_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (frame_job) begin
            frame_predictor <= median;
        end
    end

    always @(posedge clk) begin
        if (rst || mb_start) begin
            block_ready <= 1'b0;
        end else if (block_job) begin
            block_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (block_job) begin
            block_predictor <= median;
            block_ready_part <= block_job_part;
        end
    end

    // ------------------------------------------------------------------
    // Pick and issue

    // Blocks go first, then the frame and the fields. A block is picked in
    // the cycle that forms its predictor, so the pick register adds nothing
    // to the rate loop.

    wire [6:0] predictor_ready = {frame_ready, frame_ready,
                                  block_job && block_job_part == 3'd4 || block_ready && block_ready_part == 3'd4,
                                  block_job && block_job_part == 3'd3 || block_ready && block_ready_part == 3'd3,
                                  block_job && block_job_part == 3'd2 || block_ready && block_ready_part == 3'd2,
                                  frame_ready, frame_ready};
    wire [6:0] can_pick = received & ~picked & predictor_ready & {7{table_ready}};
    wire       pick_valid = |can_pick;
    reg  [2:0] pick_part;

    always @(*) begin
        if (can_pick[1]) begin
            pick_part = 3'd1;
        end else if (can_pick[2]) begin
            pick_part = 3'd2;
        end else if (can_pick[3]) begin
            pick_part = 3'd3;
        end else if (can_pick[4]) begin
            pick_part = 3'd4;
        end else if (can_pick[0]) begin
            pick_part = 3'd0;
        end else if (can_pick[5]) begin
            pick_part = 3'd5;
        end else begin
            pick_part = 3'd6;
        end
    end

    always @(posedge clk) begin
        if (rst || mb_start) begin
            picked <= 7'd0;
        end else if (pick_valid) begin
            picked[pick_part] <= 1'b1;
        end
    end

    reg [19:0] pick_center;

    always @(*) begin
        case (pick_part)
            3'd1: pick_center = slot_center[20 +: 20];
            3'd2: pick_center = slot_center[40 +: 20];
            3'd3: pick_center = slot_center[60 +: 20];
            3'd4: pick_center = slot_center[80 +: 20];
            3'd5: pick_center = slot_center[100 +: 20];
            3'd6: pick_center = slot_center[120 +: 20];
            default: pick_center = slot_center[0 +: 20];
        endcase
    end

    reg        issue_valid;
    reg [2:0]  issue_part;
    reg [19:0] issue_center;

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= pick_valid;
        end
    end

    always @(posedge clk) begin
        if (pick_valid) begin
            issue_part <= pick_part;
            issue_center <= pick_center;
        end
    end

    // ------------------------------------------------------------------
    // Stage L: vector differences and code length classes

    wire        issue_block = issue_part >= 3'd2 && issue_part <= PART_BLOCK3;
    wire [19:0] issue_predictor = issue_block ? block_predictor : frame_predictor;

    wire [11:0] center_x = {{2{issue_center[9]}}, issue_center[9:0]};
    wire [11:0] center_y = {{2{issue_center[19]}}, issue_center[19:10]};
    wire [11:0] predictor_x = {{2{issue_predictor[9]}}, issue_predictor[9:0]};
    wire [11:0] predictor_y = {{2{issue_predictor[19]}}, issue_predictor[19:10]};

    wire [8:0] class_x;
    wire [8:0] class_y;

    generate
        for (item = 0; item < 3; item = item + 1) begin : g_length
            wire [11:0] step = item - 1;

            me_code_length u_length_x (
                .difference   (center_x + step - predictor_x),
                .extra        (extra),
                .length_class (class_x[3 * item +: 3])
            );

            me_code_length u_length_y (
                .difference   (center_y + step - predictor_y),
                .extra        (extra),
                .length_class (class_y[3 * item +: 3])
            );
        end
    endgenerate

    reg        l_valid;
    reg [2:0]  l_part;
    reg [19:0] l_center;
    reg [8:0]  l_class_x;
    reg [8:0]  l_class_y;
    wire       l_clk;

    always @(posedge clk) begin
        if (rst) begin
            l_valid <= 1'b0;
        end else begin
            l_valid <= issue_valid;
        end
    end

    me_clock_gate u_l_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (l_clk)
    );

    always @(posedge l_clk) begin
        l_part <= issue_part;
        l_center <= issue_center;
        l_class_x <= class_x;
        l_class_y <= class_y;
    end

    // ------------------------------------------------------------------
    // Stage M: the nine rate terms LAMBDA R(v, p)

    reg         m_valid;
    reg [2:0]   m_part;
    reg [19:0]  m_center;
    reg [125:0] m_rate;
    wire        m_clk;

    always @(posedge clk) begin
        if (rst) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= l_valid;
        end
    end

    me_clock_gate u_m_gate (
        .clk         (clk),
        .enable      (l_valid),
        .test_enable (scan_en),
        .gated_clk   (m_clk)
    );

    always @(posedge m_clk) begin
        m_part <= l_part;
        m_center <= l_center;
    end

    generate
        for (item = 0; item < 9; item = item + 1) begin : g_rate
            always @(posedge m_clk) begin
                m_rate[14 * item +: 14] <= {1'b0, lambda_length[l_class_x[3 * (item % 3) +: 3]]}
                                         + {1'b0, lambda_length[l_class_y[3 * (item / 3) +: 3]]};
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Stage J: J = SAD + rate term

    reg [143:0] m_sad;

    always @(*) begin
        case (m_part)
            3'd1: m_sad = slot_sad[1];
            3'd2: m_sad = slot_sad[2];
            3'd3: m_sad = slot_sad[3];
            3'd4: m_sad = slot_sad[4];
            3'd5: m_sad = slot_sad[5];
            3'd6: m_sad = slot_sad[6];
            default: m_sad = slot_sad[0];
        endcase
    end

    reg         j_valid;
    reg [2:0]   j_part;
    reg [19:0]  j_center;
    reg [152:0] j_cost;
    wire        j_clk;

    always @(posedge clk) begin
        if (rst) begin
            j_valid <= 1'b0;
        end else begin
            j_valid <= m_valid;
        end
    end

    me_clock_gate u_j_gate (
        .clk         (clk),
        .enable      (m_valid),
        .test_enable (scan_en),
        .gated_clk   (j_clk)
    );

    always @(posedge j_clk) begin
        j_part <= m_part;
        j_center <= m_center;
    end

    generate
        for (item = 0; item < 9; item = item + 1) begin : g_cost
            always @(posedge j_clk) begin
                j_cost[17 * item +: 17] <= {1'b0, m_sad[16 * item +: 16]} + {3'd0, m_rate[14 * item +: 14]};
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Stage S: least J and decided vector

    wire [3:0]  best_index;
    wire [16:0] best_cost;

    me_min9 u_min9 (
        .costs (j_cost),
        .index (best_index),
        .least (best_cost)
    );

    wire [7:0] j_slot = {7'd0, j_valid} << j_part;

    reg [9:0] best_x;
    reg [9:0] best_y;

    always @(*) begin
        case (best_index)
            4'd0, 4'd3, 4'd6: best_x = j_center[9:0] - 10'd1;
            4'd2, 4'd5, 4'd8: best_x = j_center[9:0] + 10'd1;
            default: best_x = j_center[9:0];
        endcase
        case (best_index)
            4'd0, 4'd1, 4'd2: best_y = j_center[19:10] - 10'd1;
            4'd6, 4'd7, 4'd8: best_y = j_center[19:10] + 10'd1;
            default: best_y = j_center[19:10];
        endcase
    end

    generate
        for (slot = 0; slot < 7; slot = slot + 1) begin : g_decided
            always @(posedge clk) begin
                if (j_slot[slot]) begin
                    decided[slot] <= {best_y, best_x};
                end
            end
        end
    endgenerate

    // Next block's predictor job
    always @(posedge clk) begin
        if (rst) begin
            block_job <= 1'b0;
        end else begin
            block_job <= j_valid && j_part >= PART_BLOCK0 && j_part < PART_BLOCK3;
        end
    end

    always @(posedge clk) begin
        if (j_valid) begin
            block_job_part <= j_part + 3'd1;
        end
    end

    reg        s_valid;
    reg [2:0]  s_part;
    reg [16:0] s_cost;

    always @(posedge clk) begin
        if (rst) begin
            s_valid <= 1'b0;
        end else begin
            s_valid <= j_valid;
        end
    end

    always @(posedge clk) begin
        if (j_valid) begin
            s_part <= j_part;
            s_cost <= best_cost;
        end
    end

    // ------------------------------------------------------------------
    // Stage A: mode costs

    reg [16:0] frame_cost;
    reg [16:0] four_cost;
    reg [16:0] field_cost;

    always @(posedge clk) begin
        if (rst || mb_start) begin
            done <= 7'd0;
        end else if (s_valid) begin
            done[s_part] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (mb_start) begin
            four_cost <= 17'd0;
            field_cost <= 17'd0;
        end else if (s_valid) begin
            if (s_part == PART_FRAME) begin
                frame_cost <= s_cost;
            end
            if (s_part >= PART_BLOCK0 && s_part <= PART_BLOCK3) begin
                four_cost <= four_cost + s_cost;
            end
            if (s_part >= PART_TOP) begin
                field_cost <= field_cost + s_cost;
            end
        end
    end

    // ------------------------------------------------------------------
    // GMC results

    // The next macroblock's GMC pass can finish before this one is decided,
    // so a second result waits behind the head.

    reg        gmc_head_valid;
    reg [15:0] gmc_head_sad;
    reg [19:0] gmc_head_average;
    reg        gmc_next_valid;
    reg [15:0] gmc_next_sad;
    reg [19:0] gmc_next_average;

    wire head_load = decide_now ? (gmc_next_valid | gmc_valid) : (gmc_valid & ~gmc_head_valid);
    wire head_from_next = decide_now & gmc_next_valid;
    wire next_load = gmc_valid & gmc_head_valid & (gmc_next_valid | ~decide_now);

    always @(posedge clk) begin
        if (rst) begin
            gmc_head_valid <= 1'b0;
            gmc_next_valid <= 1'b0;
        end else begin
            gmc_head_valid <= head_load | (gmc_head_valid & ~decide_now);
            gmc_next_valid <= next_load | (gmc_next_valid & ~decide_now);
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            gmc_head_sad <= head_from_next ? gmc_next_sad : gmc_sad;
            gmc_head_average <= head_from_next ? gmc_next_average : gmc_average;
        end
        if (next_load) begin
            gmc_next_sad <= gmc_sad;
            gmc_next_average <= gmc_average;
        end
    end

    // ------------------------------------------------------------------
    // Mode choice, ties in the order frame, GMC, four-vector, field

    assign decide_now = active & (&done) & gmc_head_valid;

    wire [16:0] gmc_cost = {1'b0, gmc_head_sad};
    wire        pick_gmc = gmc_cost < frame_cost;
    wire        pick_field = field_cost < four_cost;
    wire [16:0] first_pair = pick_gmc ? gmc_cost : frame_cost;
    wire [16:0] second_pair = pick_field ? field_cost : four_cost;
    wire        pick_second = second_pair < first_pair;

    reg [1:0]  mode;
    reg [15:0] record_gmc_sad;
    reg [19:0] record_gmc_average;

    always @(posedge clk) begin
        if (decide_now) begin
            if (pick_second) begin
                mode <= pick_field ? MODE_FIELD : MODE_FOUR;
            end else begin
                mode <= pick_gmc ? MODE_GMC : MODE_FRAME;
            end
            record_gmc_sad <= gmc_head_sad;
            record_gmc_average <= gmc_head_average;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= decide_now;
        end
    end

    assign record[127:0] = {12'd0, decided[4], decided[3], decided[2], decided[1], decided[0],
                            index_in_picture, picture, mode};
    assign record[255:128] = {1'b0, record_gmc_sad, field_cost, four_cost, frame_cost,
                              record_gmc_average, decided[6], decided[5]};

    // ------------------------------------------------------------------
    // Left neighbour for the next macroblock

    wire [10:0] field_sum_x = {decided[5][9], decided[5][9:0]} + {decided[6][9], decided[6][9:0]};
    wire [9:0]  field_sum_y = decided[5][19:10] + decided[6][19:10];

    always @(posedge clk) begin
        if (record_valid) begin
            case (mode)
                MODE_FRAME: begin
                    left_b1 <= decided[0];
                    left_b3 <= decided[0];
                end
                MODE_FOUR: begin
                    left_b1 <= decided[2];
                    left_b3 <= decided[4];
                end
                MODE_FIELD: begin
                    left_b1 <= {field_sum_y, field_sum_x[10:1]};
                    left_b3 <= {field_sum_y, field_sum_x[10:1]};
                end
                default: begin
                    left_b1 <= record_gmc_average;
                    left_b3 <= record_gmc_average;
                end
            endcase
        end
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------
    // Rate loop and input checks

    // Checks start after the first reset. The flag has a start value because
    // from a random start nothing else shows that the reset has not yet
    // reached this logic.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // The loop is timed from the later of the predecessor's decided vector
    // and the block's own result, so that a late result does not count.
    reg       loop_open;
    reg [2:0] loop_part;
    reg [3:0] loop_cycles;

    always @(posedge clk) begin
        if (rst || mb_start) begin
            loop_open <= 1'b0;
            loop_cycles <= 4'd0;
        end else begin
            if (j_valid && j_part >= PART_BLOCK0 && j_part < PART_BLOCK3) begin
                loop_open <= 1'b1;
                loop_part <= j_part + 3'd1;
                loop_cycles <= 4'd0;
            end else if (loop_open && quarter_valid && quarter_part == loop_part) begin
                loop_cycles <= 4'd0;
            end else if (loop_open && l_valid && l_part == loop_part) begin
                loop_open <= 1'b0;
                if (reset_seen) begin
                    assert (loop_cycles + 4'd1 <= 4'd5)
                    else $error("four-vector loop took %0d cycles to the rate terms of part %0d",
                                loop_cycles + 4'd1, l_part);
                end
            end else if (loop_cycles != 4'd15) begin
                loop_cycles <= loop_cycles + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert (!(mb_start && active))
            else $error("mb_start before the last macroblock was decided");
            assert (!(quarter_valid && (!active || quarter_part == 3'd7 || received[quarter_part])))
            else $error("unexpected quarter result for part %0d", quarter_part);
            assert (!(gmc_valid && gmc_next_valid && !decide_now))
            else $error("a third GMC result is pending");
        end
    end
`endif

endmodule
