// Vertical history of horizontal phase rows and the vertical eight-tap selects
//
// Slot 0 is the row that entered last and slot 7 the oldest. When an output
// row j of a vertical origin leaves, the row four slots back is its block row
// j, so tap a[t] sits in slot 4 - t unless the origin's block edge mirrors it.
// The edge code of each origin names the case: 0 none, 1 to 3 for rows 0 to
// 2, 4 to 6 for rows H - 1 to H - 3, 7 for no output.
module me_vertical_select #(
    parameter ROW_WIDTH = 8
) (
    input  wire                          clk,
    input  wire [24*ROW_WIDTH-1:0]       newest,
    input  wire [2:0]                    code0,
    input  wire [2:0]                    code1,
    output wire [192*ROW_WIDTH-1:0]      taps0,
    output wire [192*ROW_WIDTH-1:0]      taps1,
    output wire [24*ROW_WIDTH-1:0]       near,
    output wire [24*ROW_WIDTH-1:0]       far
);

    localparam integer ROW_BITS = 24 * ROW_WIDTH;
    localparam integer LANES = 3 * ROW_WIDTH;

    // slot of tap t (0 for a[-3]) under an edge code
    function integer slot_of;
        input integer code;
        input integer tap;
        integer row;
        integer index;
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
            // a block of 9 rows stands for every height
            index = row + tap - 3;
            if (index < 0) begin
                index = -1 - index;
            end else if (index > 8) begin
                index = 17 - index;
            end
            slot_of = row + 4 - index;
        end
    endfunction

    reg [7*ROW_BITS-1:0] history;

    always @(posedge clk) begin
        history <= {history[6*ROW_BITS-1:0], newest};
    end

    wire [8*ROW_BITS-1:0] rows = {history, newest};

    assign near = rows[6*ROW_BITS +: ROW_BITS];
    assign far = rows[5*ROW_BITS +: ROW_BITS];

    genvar origin;
    genvar tap;
    genvar code;
    genvar lane;

    generate
        for (origin = 0; origin < 2; origin = origin + 1) begin : g_origin
            for (tap = 0; tap < 8; tap = tap + 1) begin : g_tap
                wire [8*ROW_BITS-1:0] choice;
                wire [ROW_BITS-1:0] pick;

                for (code = 0; code < 8; code = code + 1) begin : g_code
                    localparam integer SLOT = slot_of(code, tap);
                    assign choice[ROW_BITS*code +: ROW_BITS] = rows[ROW_BITS*SLOT +: ROW_BITS];
                end

                if (origin == 0) begin : g_first
                    assign pick = choice[ROW_BITS*code0 +: ROW_BITS];
                    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                        assign taps0[64*lane + 8*tap +: 8] = pick[8*lane +: 8];
                    end
                end else begin : g_second
                    assign pick = choice[ROW_BITS*code1 +: ROW_BITS];
                    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                        assign taps1[64*lane + 8*tap +: 8] = pick[8*lane +: 8];
                    end
                end
            end
        end
    endgenerate

endmodule
