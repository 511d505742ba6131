// Quarter phase of one row of lanes, from integer and half samples of two origins
module me_quarter_stage #(
    parameter LANES = 8
) (
    input  wire               clk,
    input  wire               rounding,
    input  wire               origin,
    input  wire [1:0]         phase,
    input  wire [8*LANES-1:0] near0,
    input  wire [8*LANES-1:0] far0,
    input  wire [8*LANES-1:0] half0,
    input  wire [8*LANES-1:0] near1,
    input  wire [8*LANES-1:0] far1,
    input  wire [8*LANES-1:0] half1,
    output reg  [8*LANES-1:0] value
);

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [7:0] near = origin ? near1[8*lane +: 8] : near0[8*lane +: 8];
            wire [7:0] far = origin ? far1[8*lane +: 8] : far0[8*lane +: 8];
            wire [7:0] half = origin ? half1[8*lane +: 8] : half0[8*lane +: 8];

            // phase 1 averages with the sample before, phase 3 with the one after
            wire [7:0] neighbour = phase[1] ? far : near;
            wire [8:0] total = {1'b0, neighbour} + {1'b0, half} + {8'd0, ~rounding};

            always @(posedge clk) begin
                case (phase)
                    2'd0: value[8*lane +: 8] <= near;
                    2'd2: value[8*lane +: 8] <= half;
                    default: value[8*lane +: 8] <= total[8:1];
                endcase
            end
        end
    endgenerate

endmodule
