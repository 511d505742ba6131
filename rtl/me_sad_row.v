// Absolute differences of one candidate row, added in pairs
module me_sad_row #(
    parameter LANES = 8
) (
    input  wire                   clk,
    input  wire                   active,
    input  wire [8*LANES-1:0]     candidate,
    input  wire [8*LANES-1:0]     current,
    output reg  [9*(LANES/2)-1:0] pairs
);

    wire [8*LANES-1:0] difference;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [7:0] a = candidate[8*lane +: 8];
            wire [7:0] b = current[8*lane +: 8];
            wire [8:0] forward = {1'b0, a} - {1'b0, b};
            wire [7:0] backward = b - a;
            wire [7:0] magnitude = forward[8] ? backward : forward[7:0];

            assign difference[8*lane +: 8] = active ? magnitude : 8'd0;
        end

        for (lane = 0; lane < LANES / 2; lane = lane + 1) begin : g_pair
            always @(posedge clk) begin
                pairs[9*lane +: 9] <= {1'b0, difference[16*lane +: 8]} + {1'b0, difference[16*lane+8 +: 8]};
            end
        end
    endgenerate

endmodule
