// Candidate engine: nine SAD lanes and the least-cost select
//
// Each cycle brings one row of the nine candidates. A candidate of vertical
// origin 0 is on the current row just read, one of origin 1 on the row read a
// cycle earlier, so that row is kept. The first row of a pass clears the
// accumulators, and the cycle after its last row the nine sums and the index
// of the least are registered as the result.
module me_candidate_engine #(
    parameter ROW_WIDTH = 8
) (
    input  wire                      clk,
    input  wire                      pipe_clk,
    input  wire                      rst,

    // row control, with the candidates
    input  wire                      row_valid,
    input  wire                      row_first,
    input  wire                      row_last,
    input  wire                      measure,
    input  wire                      upper_half,
    input  wire                      active0,
    input  wire                      active1,
    input  wire [8:0]                origin,
    input  wire [72*ROW_WIDTH-1:0]   candidates,
    input  wire [63:0]               cur_data,

    output wire                      result_load,
    output reg                       res_valid,
    output reg  [143:0]              res_sad,
    output reg  [3:0]                res_best
);

    localparam integer ROW_BITS = 8 * ROW_WIDTH;
    localparam integer PAIRS = ROW_WIDTH / 2;

    // 3:2 compressor, carry in the upper half
    function [31:0] compress;
        input [15:0] a;
        input [15:0] b;
        input [15:0] c;
        begin
            compress[15:0] = a ^ b ^ c;
            compress[31:16] = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
        end
    endfunction

    // current rows
    wire [ROW_BITS-1:0] current;
    reg  [ROW_BITS-1:0] previous;

    generate
        if (ROW_WIDTH == 8) begin : g_whole
            assign current = cur_data;
        end else begin : g_half
            assign current = upper_half ? cur_data[63:32] : cur_data[31:0];
        end
    endgenerate

    always @(posedge pipe_clk) begin
        previous <= current;
    end

    // absolute differences
    wire [9*9*PAIRS-1:0] pairs;

    genvar index;

    generate
        for (index = 0; index < 9; index = index + 1) begin : g_lane
            wire active = measure & (origin[index] ? active1 : active0);

            me_sad_row #(
                .LANES (ROW_WIDTH)
            ) u_row (
                .clk       (pipe_clk),
                .active    (active),
                .candidate (candidates[ROW_BITS*index +: ROW_BITS]),
                .current   (origin[index] ? previous : current),
                .pairs     (pairs[9*PAIRS*index +: 9*PAIRS])
            );
        end
    endgenerate

    // row flags
    reg sum_valid;
    reg sum_first;
    reg sum_last;
    reg done;

    always @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            done <= 1'b0;
        end else begin
            sum_valid <= row_valid;
            sum_first <= row_valid & row_first;
            sum_last <= row_valid & row_last;
            done <= sum_valid & sum_last;
        end
    end

    assign result_load = done;

    // accumulate
    reg [15:0] total [0:8];

    generate
        for (index = 0; index < 9; index = index + 1) begin : g_sum
            wire [9*PAIRS-1:0] row = pairs[9*PAIRS*index +: 9*PAIRS];
            wire [15:0] base = sum_first ? 16'd0 : total[index];
            wire [31:0] level1 = compress(base, {7'd0, row[8:0]}, {7'd0, row[17:9]});
            wire [31:0] level3;

            if (PAIRS == 4) begin : g_four
                wire [31:0] level2 = compress(level1[15:0], level1[31:16], {7'd0, row[26:18]});
                assign level3 = compress(level2[15:0], level2[31:16], {7'd0, row[35:27]});
            end else begin : g_two
                assign level3 = level1;
            end

            always @(posedge pipe_clk) begin
                if (sum_valid) begin
                    total[index] <= level3[15:0] + level3[31:16];
                end
            end
        end
    endgenerate

    // least SAD, lowest index on a tie: four levels of compare and select
    wire [15:0] win1_cost [0:3];
    wire [3:0]  win1_index [0:3];
    wire [15:0] win2_cost [0:1];
    wire [3:0]  win2_index [0:1];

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
            assign win2_cost[index] = second ? win1_cost[2*index+1] : win1_cost[2*index];
            assign win2_index[index] = second ? win1_index[2*index+1] : win1_index[2*index];
        end
    endgenerate

    wire        third_second = win2_cost[1] < win2_cost[0];
    wire [15:0] win3_cost = third_second ? win2_cost[1] : win2_cost[0];
    wire [3:0]  win3_index = third_second ? win2_index[1] : win2_index[0];
    wire        last_wins = total[8] < win3_cost;

    integer slot;

    always @(posedge clk) begin
        if (done) begin
            for (slot = 0; slot < 9; slot = slot + 1) begin
                res_sad[16*slot +: 16] <= total[slot];
            end
            res_best <= last_wins ? 4'd8 : win3_index;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= done;
        end
    end

endmodule
