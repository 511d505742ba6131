// Candidate engine: nine SAD lanes and the least-cost select
//
// Origin-0 candidates are compared with the current row just read, origin-1
// candidates with the row read a cycle before. Differences, row sums and
// totals take a stage each, the first row of a pass clears the totals, and
// after its last row the least is found in two stages of two levels each.
module me_candidate_engine #(
    parameter ROW_WIDTH = 8
) (
    input  wire                      clk,
    input  wire                      pipe_clk,
    input  wire                      rst,

    // row control and current row data, a cycle ahead of the candidates
    input  wire                      row_valid,
    input  wire                      row_first,
    input  wire                      row_last,
    input  wire                      measure,
    input  wire                      active0,
    input  wire                      active1,
    input  wire [8:0]                origin,
    input  wire                      upper_half,
    input  wire [63:0]               cur_data,

    input  wire [72*ROW_WIDTH-1:0]   candidates,

    output wire                      result_load,
    output reg                       res_valid,
    output reg  [143:0]              res_sad,
    output reg  [3:0]                res_best
);

    localparam integer ROW_BITS = 8 * ROW_WIDTH;
    localparam integer PAIRS = ROW_WIDTH / 2;

    // 3:2 compressor, carry in the upper half
    function [21:0] compress;
        input [10:0] a;
        input [10:0] b;
        input [10:0] c;
        begin
            compress[10:0] = a ^ b ^ c;
            compress[21:11] = {(a[9:0] & b[9:0]) | (a[9:0] & c[9:0]) | (b[9:0] & c[9:0]), 1'b0};
        end
    endfunction

    // row flags: differences, row sums, totals, result, best
    reg [2:0] flags_difference;
    reg [2:0] flags_row;
    reg [2:0] flags_total;
    reg       done_total;
    reg       done_best;

    always @(posedge clk) begin
        if (rst) begin
            flags_difference <= 3'd0;
            flags_row <= 3'd0;
            flags_total <= 3'd0;
            done_total <= 1'b0;
            done_best <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            flags_difference <= {row_valid & row_last, row_valid & row_first, row_valid};
            flags_row <= flags_difference;
            flags_total <= flags_row;
            done_total <= flags_total[0] & flags_total[2];
            done_best <= done_total;
            res_valid <= done_best;
        end
    end

    assign result_load = done_best;

    // current rows and per-candidate selects
    reg [ROW_BITS-1:0] current;
    reg [ROW_BITS-1:0] previous;
    reg [8:0]          use_previous;
    reg [8:0]          active;

    generate
        if (ROW_WIDTH == 8) begin : g_whole
            always @(posedge pipe_clk) begin
                current <= cur_data;
            end
        end else begin : g_half
            always @(posedge pipe_clk) begin
                current <= upper_half ? cur_data[63:32] : cur_data[31:0];
            end
        end
    endgenerate

    always @(posedge pipe_clk) begin
        previous <= current;
        use_previous <= origin;
        active <= {9{measure}} & ((origin & {9{active1}}) | (~origin & {9{active0}}));
    end

    // absolute differences and row sums
    reg [10:0] row_sum [0:8];
    reg [8:0]  row_extra;

    genvar index;

    generate
        for (index = 0; index < 9; index = index + 1) begin : g_lane
            wire [ROW_BITS-1:0] reference = (current & {ROW_BITS{~use_previous[index]}})
                                          | (previous & {ROW_BITS{use_previous[index]}});
            wire [9*PAIRS-1:0] pairs;
            wire [PAIRS-1:0]   ones;

            me_sad_row #(
                .LANES (ROW_WIDTH)
            ) u_row (
                .clk       (pipe_clk),
                .active    (active[index]),
                .candidate (candidates[ROW_BITS*index +: ROW_BITS]),
                .current   (reference),
                .pairs     (pairs),
                .ones      (ones)
            );

            // A compressor's carry word has a free bit 0, and each one
            // passed on by the SAD lanes takes such a bit or a carry-in.
            if (PAIRS == 4) begin : g_four
                wire [21:0] level1 = compress({2'd0, pairs[8:0]}, {2'd0, pairs[17:9]}, {2'd0, pairs[26:18]});
                wire [21:0] level2 = compress(level1[10:0], {level1[21:12], ones[0]}, {2'd0, pairs[35:27]});

                always @(posedge pipe_clk) begin
                    row_sum[index] <= level2[10:0] + {level2[21:12], ones[1]} + {10'd0, ones[2]};
                    row_extra[index] <= ones[3];
                end
            end else begin : g_two
                always @(posedge pipe_clk) begin
                    row_sum[index] <= {2'd0, pairs[8:0]} + {2'd0, pairs[17:9]} + {10'd0, ones[0]};
                    row_extra[index] <= ones[1];
                end
            end
        end
    endgenerate

    // totals
    reg [15:0] total [0:8];

    generate
        for (index = 0; index < 9; index = index + 1) begin : g_total
            wire [15:0] base = total[index] & {16{~flags_total[1]}};

            always @(posedge pipe_clk) begin
                if (flags_total[0]) begin
                    total[index] <= base + {5'd0, row_sum[index]} + {15'd0, row_extra[index]};
                end
            end
        end
    endgenerate

    // least SAD, lowest index on a tie: levels 1 and 2
    wire [15:0] win1_cost [0:3];
    wire [3:0]  win1_index [0:3];
    reg  [15:0] win2_cost [0:1];
    reg  [3:0]  win2_index [0:1];
    reg  [15:0] last_cost;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_level1
            localparam [3:0] FIRST = 2 * index;
            localparam [3:0] SECOND = 2 * index + 1;
            wire second = total[SECOND] < total[FIRST];
            assign win1_cost[index] = second ? total[SECOND] : total[FIRST];
            assign win1_index[index] = second ? SECOND : FIRST;
        end

        for (index = 0; index < 2; index = index + 1) begin : g_level2
            wire second = win1_cost[2*index+1] < win1_cost[2*index];

            always @(posedge clk) begin
                if (done_total) begin
                    win2_cost[index] <= second ? win1_cost[2*index+1] : win1_cost[2*index];
                    win2_index[index] <= second ? win1_index[2*index+1] : win1_index[2*index];
                end
            end
        end
    endgenerate

    integer slot;

    always @(posedge clk) begin
        if (done_total) begin
            last_cost <= total[8];
            for (slot = 0; slot < 9; slot = slot + 1) begin
                res_sad[16*slot +: 16] <= total[slot];
            end
        end
    end

    // levels 3 and 4
    wire        third_second = win2_cost[1] < win2_cost[0];
    wire [15:0] win3_cost = third_second ? win2_cost[1] : win2_cost[0];
    wire [3:0]  win3_index = third_second ? win2_index[1] : win2_index[0];

    always @(posedge clk) begin
        if (done_best) begin
            res_best <= (last_cost < win3_cost) ? 4'd8 : win3_index;
        end
    end

endmodule
