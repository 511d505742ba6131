// Quarter phase of one row of lanes, from integer and half samples of two origins
module me_quarter_stage #(
    parameter LANES = 8
) (
    input  wire               clk,
    input  wire               early_rounding,
    input  wire               early_origin,
    input  wire [1:0]         early_phase,
    input  wire [8*LANES-1:0] near0,
    input  wire [8*LANES-1:0] far0,
    input  wire [8*LANES-1:0] half0,
    input  wire [8*LANES-1:0] near1,
    input  wire [8*LANES-1:0] far1,
    input  wire [8*LANES-1:0] half1,
    output reg  [8*LANES-1:0] value
);

    // Origin, phase and rounding come a cycle early and are registered as
    // one-hot selects, so that a lane is an and-or, the average and an and-or.
    wire after = (early_phase == 2'd3);

    reg [3:0] take_neighbour;
    reg [1:0] take_half;
    reg [2:0] take_value;
    reg       round_up;

    always @(posedge clk) begin
        take_neighbour <= {early_origin & after, early_origin & ~after, ~early_origin & after, ~early_origin & ~after};
        take_half <= {early_origin, ~early_origin};
        take_value <= {early_phase[0], early_phase == 2'd2, early_phase == 2'd0};
        round_up <= ~early_rounding;
    end

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            // phase 0 and 1 use the sample at the position, phase 3 the one after
            wire [7:0] neighbour = (near0[8*lane +: 8] & {8{take_neighbour[0]}})
                                 | (far0[8*lane +: 8] & {8{take_neighbour[1]}})
                                 | (near1[8*lane +: 8] & {8{take_neighbour[2]}})
                                 | (far1[8*lane +: 8] & {8{take_neighbour[3]}});
            wire [7:0] half = (half0[8*lane +: 8] & {8{take_half[0]}})
                            | (half1[8*lane +: 8] & {8{take_half[1]}});
            wire [8:0] total = {1'b0, neighbour} + {1'b0, half} + {8'd0, round_up};

            always @(posedge clk) begin
                value[8*lane +: 8] <= (neighbour & {8{take_value[0]}})
                                    | (half & {8{take_value[1]}})
                                    | (total[8:1] & {8{take_value[2]}});
            end
        end
    endgenerate

endmodule
