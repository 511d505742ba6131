// Eight-tap half-sample filter in two register stages
//
// The first stage reduces fifteen terms to a carry-save pair. The negative
// taps enter as one's complements and their offsets join the rounding
// constant, and the five fraction bits are added at once, since only their
// carry reaches the result. The second stage adds the pair and clips.
module me_half_filter (
    input  wire        clk,
    input  wire        rounding,
    input  wire [63:0] taps,
    output reg  [7:0]  half
);

    // 3:2 compressor, carry in the upper half
    function [29:0] compress;
        input [14:0] a;
        input [14:0] b;
        input [14:0] c;
        begin
            compress[14:0] = a ^ b ^ c;
            compress[29:15] = {(a[13:0] & b[13:0]) | (a[13:0] & c[13:0]) | (b[13:0] & c[13:0]), 1'b0};
        end
    endfunction

    wire [7:0] tap_m3 = taps[7:0];
    wire [7:0] tap_m2 = taps[15:8];
    wire [7:0] tap_m1 = taps[23:16];
    wire [7:0] tap_0  = taps[31:24];
    wire [7:0] tap_1  = taps[39:32];
    wire [7:0] tap_2  = taps[47:40];
    wire [7:0] tap_3  = taps[55:48];
    wire [7:0] tap_4  = taps[63:56];

    // terms: 20 and 3 as shifts, -6 and -1 as complements with offset -3570
    wire [14:0] term [0:14];

    assign term[0]  = {3'd0, tap_0, 4'd0};
    assign term[1]  = {3'd0, tap_1, 4'd0};
    assign term[2]  = {5'd0, tap_0, 2'd0};
    assign term[3]  = {5'd0, tap_1, 2'd0};
    assign term[4]  = {6'd0, tap_m2, 1'b0};
    assign term[5]  = {7'd0, tap_m2};
    assign term[6]  = {6'd0, tap_3, 1'b0};
    assign term[7]  = {7'd0, tap_3};
    assign term[8]  = {5'd0, ~tap_m1, 2'd0};
    assign term[9]  = {6'd0, ~tap_m1, 1'b0};
    assign term[10] = {5'd0, ~tap_2, 2'd0};
    assign term[11] = {6'd0, ~tap_2, 1'b0};
    assign term[12] = {7'd0, ~tap_m3};
    assign term[13] = {7'd0, ~tap_4};

    // 16 - rounding - 3570, modulo 2^15
    assign term[14] = 15'h721e - {14'd0, rounding};

    // compressor tree, 15 to 2 in six levels
    wire [29:0] l1a = compress(term[0], term[1], term[2]);
    wire [29:0] l1b = compress(term[3], term[4], term[5]);
    wire [29:0] l1c = compress(term[6], term[7], term[8]);
    wire [29:0] l1d = compress(term[9], term[10], term[11]);
    wire [29:0] l1e = compress(term[12], term[13], term[14]);

    wire [29:0] l2a = compress(l1a[14:0], l1a[29:15], l1b[14:0]);
    wire [29:0] l2b = compress(l1b[29:15], l1c[14:0], l1c[29:15]);
    wire [29:0] l2c = compress(l1d[14:0], l1d[29:15], l1e[14:0]);

    wire [29:0] l3a = compress(l2a[14:0], l2a[29:15], l2b[14:0]);
    wire [29:0] l3b = compress(l2b[29:15], l2c[14:0], l2c[29:15]);

    wire [29:0] l4 = compress(l3a[14:0], l3a[29:15], l3b[14:0]);
    wire [29:0] l5 = compress(l4[14:0], l4[29:15], l3b[29:15]);
    wire [29:0] l6 = compress(l5[14:0], l5[29:15], l1e[29:15]);

    wire [5:0] fraction = {1'b0, l6[4:0]} + {1'b0, l6[19:15]};

    reg [9:0] sum_q;
    reg [9:0] carry_q;
    reg       fraction_carry_q;

    always @(posedge clk) begin
        sum_q <= l6[14:5];
        carry_q <= l6[29:20];
        fraction_carry_q <= fraction[5];
    end

    // final add, shift by 5, clip
    wire [9:0] value = sum_q + carry_q + {9'd0, fraction_carry_q};

    always @(posedge clk) begin
        if (value[9]) begin
            half <= 8'd0;
        end else if (value[8]) begin
            half <= 8'd255;
        end else begin
            half <= value[7:0];
        end
    end

endmodule
