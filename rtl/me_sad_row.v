// Absolute differences of one candidate row, added in pairs
module me_sad_row #(
    parameter LANES = 8
) (
    input  wire                   clk,
    input  wire                   active,
    input  wire [8*LANES-1:0]     candidate,
    input  wire [8*LANES-1:0]     current,
    output reg  [9*(LANES/2)-1:0] pairs,
    output reg  [LANES/2-1:0]     ones
);

    wire [8*LANES-1:0] magnitude;
    wire [LANES-1:0]   greater;

    genvar lane;

    // One adder per difference: a + ~b is a - b - 1 and carries when a > b, so
    // the magnitude is the complement without a carry and the sum plus one
    // with it. The first lane's one is the pair's carry-in, and the second is
    // passed on to the row sum.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [8:0] sum = {1'b0, candidate[8*lane +: 8]} + {1'b0, ~current[8*lane +: 8]};

            assign greater[lane] = active & sum[8];
            assign magnitude[8*lane +: 8] = active ? (sum[7:0] ^ {8{~sum[8]}}) : 8'd0;
        end

        for (lane = 0; lane < LANES / 2; lane = lane + 1) begin : g_pair
            always @(posedge clk) begin
                pairs[9*lane +: 9] <= {1'b0, magnitude[16*lane +: 8]} + {1'b0, magnitude[16*lane+8 +: 8]}
                                      + {8'd0, greater[2*lane]};
                ones[lane] <= greater[2*lane+1];
            end
        end
    endgenerate

endmodule
