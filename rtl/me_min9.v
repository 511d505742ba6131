// Least of nine costs, the lowest index on a tie, in four levels of compare and select
module me_min9 (
    input  wire [152:0] costs,
    output wire [3:0]   index,
    output wire [16:0]  least
);

    wire [16:0] cost [0:8];

    genvar item;
    generate
        for (item = 0; item < 9; item = item + 1) begin : g_cost
            assign cost[item] = costs[17 * item +: 17];
        end
    endgenerate

    // Level 1, pairs
    wire pick_1 = cost[1] < cost[0];
    wire pick_3 = cost[3] < cost[2];
    wire pick_5 = cost[5] < cost[4];
    wire pick_7 = cost[7] < cost[6];
    wire [16:0] cost_01 = pick_1 ? cost[1] : cost[0];
    wire [16:0] cost_23 = pick_3 ? cost[3] : cost[2];
    wire [16:0] cost_45 = pick_5 ? cost[5] : cost[4];
    wire [16:0] cost_67 = pick_7 ? cost[7] : cost[6];
    wire [3:0] index_01 = pick_1 ? 4'd1 : 4'd0;
    wire [3:0] index_23 = pick_3 ? 4'd3 : 4'd2;
    wire [3:0] index_45 = pick_5 ? 4'd5 : 4'd4;
    wire [3:0] index_67 = pick_7 ? 4'd7 : 4'd6;

    // Level 2
    wire pick_23 = cost_23 < cost_01;
    wire pick_67 = cost_67 < cost_45;
    wire [16:0] cost_03 = pick_23 ? cost_23 : cost_01;
    wire [16:0] cost_47 = pick_67 ? cost_67 : cost_45;
    wire [3:0] index_03 = pick_23 ? index_23 : index_01;
    wire [3:0] index_47 = pick_67 ? index_67 : index_45;

    // Level 3
    wire pick_47 = cost_47 < cost_03;
    wire [16:0] cost_07 = pick_47 ? cost_47 : cost_03;
    wire [3:0] index_07 = pick_47 ? index_47 : index_03;

    // Level 4
    wire pick_8 = cost[8] < cost_07;
    assign least = pick_8 ? cost[8] : cost_07;
    assign index = pick_8 ? 4'd8 : index_07;

endmodule
