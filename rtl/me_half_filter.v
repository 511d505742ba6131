// Eight-tap half-sample filter on tap pairs, two register stages
//
// The first stage reduces 20 A - 6 B + 3 C - D to a carry-save pair in four
// levels, and the second adds the pair, drops the fraction and clips. Negative
// terms enter as one's complements, and their offset and the rounding
// constant fill bits that the shifted terms leave free.
module me_half_filter (
    input  wire        clk,
    input  wire        rounding,
    input  wire [35:0] pairs,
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

    wire [8:0] pair_a = pairs[8:0];
    wire [8:0] pair_b = pairs[17:9];
    wire [8:0] pair_c = pairs[26:18];
    wire [8:0] pair_d = pairs[35:27];

    // The constant is 16 - rounding - 3577, modulo 2^15: 0x7200 in the top
    // of the last term and 23 - rounding spread over the low free bits.
    wire [14:0] term0 = {2'd0, pair_a, 4'b1111};
    wire [14:0] term1 = {4'd0, pair_a, 2'b11};
    wire [14:0] term2 = {4'd0, ~pair_b, 2'b11};
    wire [14:0] term3 = {5'd0, ~pair_b, 1'b1};
    wire [14:0] term4 = {5'd0, pair_c, ~rounding};
    wire [14:0] term5 = {6'd0, pair_c};
    wire [14:0] term6 = {6'b111001, ~pair_d};

    // compressor tree, 7 to 2 in four levels
    wire [29:0] l1a = compress(term0, term1, term2);
    wire [29:0] l1b = compress(term3, term4, term5);
    wire [29:0] l2 = compress(l1a[14:0], l1a[29:15], l1b[14:0]);
    wire [29:0] l3 = compress(l2[14:0], l2[29:15], l1b[29:15]);
    wire [29:0] l4 = compress(l3[14:0], l3[29:15], term6);

    // only the carry out of the five fraction bits reaches the result
    wire [5:0] fraction = {1'b0, l4[4:0]} + {1'b0, l4[19:15]};

    reg [9:0] sum_q;
    reg [9:0] carry_q;
    reg       fraction_carry_q;

    always @(posedge clk) begin
        sum_q <= l4[14:5];
        carry_q <= l4[29:20];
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
