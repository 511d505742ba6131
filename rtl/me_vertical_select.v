// Vertical history of horizontal phase rows, vertical tap selects and tap pairs
//
// Slot 0 holds the newest row. When output row j of an origin leaves, its
// block row j is in slot 4, so tap a[t] is in slot 4 - t unless the block edge
// mirrors it. The edge code names the case (0 none, 1 to 3 for rows 0 to 2, 4
// to 6 for rows H - 1 to H - 3, 7 no output) and is registered as one-hot
// selects a cycle ahead. When the halves are ready, three cycles on, block
// rows j and j + 1 are in slots 7 and 6.
module me_vertical_select #(
    parameter ROW_WIDTH = 8
) (
    input  wire                          clk,
    input  wire [24*ROW_WIDTH-1:0]       newest,
    input  wire [2:0]                    early_code0,
    input  wire [2:0]                    early_code1,
    output reg  [108*ROW_WIDTH-1:0]      pairs0,
    output reg  [108*ROW_WIDTH-1:0]      pairs1,
    output wire [24*ROW_WIDTH-1:0]       near,
    output wire [24*ROW_WIDTH-1:0]       far
);

    localparam integer ROW_BITS = 24 * ROW_WIDTH;
    localparam integer PART_BITS = 8 * ROW_WIDTH;

    // Slot of tap t (0 for a[-3]) under an edge code. A block of 9 rows
    // stands for every height, and the tap's block row plus 3 keeps the sums
    // non-negative, as in the row select.
    function integer slot_of;
        input integer code;
        input integer tap;
        integer row;
        integer reach;
        begin
            case (code)
                1: row = 0;
                2: row = 1;
                3: row = 2;
                4: row = 7;
                5: row = 6;
                6: row = 5;
                default: row = 3;
            endcase
            reach = row + tap;
            if (reach < 3) begin
                slot_of = 2 * row + 2 + tap;
            end else if (reach > 11) begin
                slot_of = 2 * row + tap - 16;
            end else begin
                slot_of = 7 - tap;
            end
        end
    endfunction

    reg [7*ROW_BITS-1:0] history;

    always @(posedge clk) begin
        history <= {history[6*ROW_BITS-1:0], newest};
    end

    wire [8*ROW_BITS-1:0] rows = {history, newest};

    assign near = rows[7*ROW_BITS +: ROW_BITS];
    assign far = rows[6*ROW_BITS +: ROW_BITS];

    genvar origin;
    genvar tap;
    genvar slot;
    genvar code;
    genvar group;
    genvar lane;

    generate
        for (origin = 0; origin < 2; origin = origin + 1) begin : g_origin
            wire [2:0] early_code = (origin == 0) ? early_code0 : early_code1;
            wire [64*3*ROW_WIDTH-1:0] taps;

            for (tap = 0; tap < 8; tap = tap + 1) begin : g_tap
                // one-hot slot select
                wire [7:0] hit;

                for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
                    wire [7:0] codes;
                    for (code = 0; code < 8; code = code + 1) begin : g_code
                        localparam integer SLOT = slot_of(code, tap);
                        assign codes[code] = (SLOT == slot);
                    end
                    assign hit[slot] = codes[early_code];
                end

                // one select copy and and-or per horizontal phase
                for (group = 0; group < 3; group = group + 1) begin : g_group
                    reg [7:0] choose;
                    reg [PART_BITS-1:0] pick;
                    integer source;

                    always @(posedge clk) begin
                        choose <= hit;
                    end

                    always @(*) begin
                        pick = {PART_BITS{1'b0}};
                        for (source = 0; source < 8; source = source + 1) begin
                            pick = pick | (rows[ROW_BITS*source + PART_BITS*group +: PART_BITS] & {PART_BITS{choose[source]}});
                        end
                    end

                    for (lane = 0; lane < ROW_WIDTH; lane = lane + 1) begin : g_lane
                        assign taps[64*(ROW_WIDTH*group+lane) + 8*tap +: 8] = pick[8*lane +: 8];
                    end
                end
            end

            // pairs A to D of each lane
            for (lane = 0; lane < 3 * ROW_WIDTH; lane = lane + 1) begin : g_pair
                wire [63:0] around = taps[64*lane +: 64];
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
    endgenerate

endmodule
