// Row select: cut the region row out of a window read, mirror it, add tap pairs
//
// The first stage shifts the 32 samples by the region's offset in its column
// group. The second gathers each origin's ROW_WIDTH + 7 integer samples,
// mirrored at that origin's block edges as the partition width and strip
// ({wide, strip}) dictate, and adds them in the filters' symmetric pairs.
module me_row_select #(
    parameter ROW_WIDTH = 8
) (
    input  wire                         clk,
    input  wire [2:0]                   offset,
    input  wire [2:0]                   config_code,
    input  wire [255:0]                 row,
    output reg  [36*ROW_WIDTH-1:0]      pairs0,
    output reg  [36*ROW_WIDTH-1:0]      pairs1,
    output reg  [8*(ROW_WIDTH+2)-1:0]   integers
);

    localparam integer SPAN = 18;
    localparam integer TAPS = ROW_WIDTH + 7;

    // Region column of integer sample m of an origin's taps. Sample m stands
    // for block column k0 - 3 + m; the sums stay non-negative because one
    // synthesis reader got the signed compares of this function wrong.
    function integer source;
        input integer code;
        input integer origin;
        input integer m;
        integer width;
        integer reach;
        begin
            width = (code >= 4) ? 16 : 8;
            reach = (code % 4) * ROW_WIDTH;
            if (reach >= width) begin
                reach = 0;
            end
            reach = reach + m;
            if (reach < 3) begin
                source = origin + 2 - reach;
            end else if (reach > width + 3) begin
                source = origin + 2 * width + 4 - reach;
            end else begin
                source = origin + reach - 3;
            end
        end
    endfunction

    // shift, one select copy per byte slice
    reg [2:0] shift [0:SPAN-1];
    reg [8*SPAN-1:0] span;

    integer slice;

    always @(posedge clk) begin
        for (slice = 0; slice < SPAN; slice = slice + 1) begin
            shift[slice] <= offset;
        end
    end

    genvar column;

    generate
        for (column = 0; column < SPAN; column = column + 1) begin : g_slice
            wire [63:0] reach = row[8*column +: 64];

            always @(posedge clk) begin
                span[8*column +: 8] <= reach[8*shift[column] +: 8];
            end
        end
    endgenerate

    // mirror, with a one-hot configuration copy per origin and one for the integers
    reg [7:0] layout [0:2];

    integer copy;

    always @(posedge clk) begin
        for (copy = 0; copy < 3; copy = copy + 1) begin
            layout[copy] <= 8'd1 << config_code;
        end
    end

    genvar origin;
    genvar m;
    genvar code;
    genvar lane;

    generate
        for (origin = 0; origin < 2; origin = origin + 1) begin : g_origin
            wire [8*TAPS-1:0] taps;

            for (m = 0; m < TAPS; m = m + 1) begin : g_tap
                wire [63:0] choice;

                for (code = 0; code < 8; code = code + 1) begin : g_code
                    localparam integer SOURCE = source(code, origin, m);
                    assign choice[8*code +: 8] = span[8*SOURCE +: 8] & {8{layout[origin][code]}};
                end

                assign taps[8*m +: 8] = choice[7:0] | choice[15:8] | choice[23:16] | choice[31:24]
                                      | choice[39:32] | choice[47:40] | choice[55:48] | choice[63:56];
            end

            // pairs A to D of each output position
            for (lane = 0; lane < ROW_WIDTH; lane = lane + 1) begin : g_lane
                wire [63:0] around = taps[8*lane +: 64];
                wire [35:0] sums;

                assign sums[8:0] = {1'b0, around[31:24]} + {1'b0, around[39:32]};
                assign sums[17:9] = {1'b0, around[23:16]} + {1'b0, around[47:40]};
                assign sums[26:18] = {1'b0, around[15:8]} + {1'b0, around[55:48]};
                assign sums[35:27] = {1'b0, around[7:0]} + {1'b0, around[63:56]};

                always @(posedge clk) begin
                    if (origin == 0) begin
                        pairs0[36*lane +: 36] <= sums;
                    end else begin
                        pairs1[36*lane +: 36] <= sums;
                    end
                end
            end
        end

        // unmirrored integer samples of region columns k0 to k0 + ROW_WIDTH + 1, the last from origin 1
        for (m = 0; m < ROW_WIDTH + 2; m = m + 1) begin : g_integer
            wire [63:0] choice;

            for (code = 0; code < 8; code = code + 1) begin : g_code
                localparam integer SOURCE = (m <= ROW_WIDTH) ? source(code, 0, m + 3) : source(code, 1, m + 2);
                assign choice[8*code +: 8] = span[8*SOURCE +: 8] & {8{layout[2][code]}};
            end

            always @(posedge clk) begin
                integers[8*m +: 8] <= choice[7:0] | choice[15:8] | choice[23:16] | choice[31:24]
                                    | choice[39:32] | choice[47:40] | choice[55:48] | choice[63:56];
            end
        end
    endgenerate

endmodule
