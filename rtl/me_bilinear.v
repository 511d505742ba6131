// One warped sample from four tile taps, two register stages
//
// The standard's weights are rewritten as a start value plus a delta,
// (16 - r) a + r b = 16 a + r (b - a), so each stage is one 4-bit by 12-bit
// multiply and an add. Both results are known to lie in range, so we compute
// them modulo 2^12 and 2^16 and never need a sign bit.
module me_bilinear (
    input  wire       clk,
    input  wire [7:0] tap00,
    input  wire [7:0] tap10,
    input  wire [7:0] tap01,
    input  wire [7:0] tap11,
    input  wire [3:0] fraction_x,
    input  wire [3:0] fraction_y,
    input  wire       rounding,
    output reg  [7:0] sample
);

    // horizontal, both rows
    wire [11:0] top_delta = {4'b0, tap10} - {4'b0, tap00};
    wire [11:0] bottom_delta = {4'b0, tap11} - {4'b0, tap01};
    wire [11:0] top = {tap00, 4'b0} + fraction_x * top_delta;
    wire [11:0] bottom = {tap01, 4'b0} + fraction_x * bottom_delta;

    reg [11:0] top_q;
    reg [11:0] bottom_q;
    reg [3:0]  fraction_y_q;

    always @(posedge clk) begin
        top_q <= top;
        bottom_q <= bottom;
        fraction_y_q <= fraction_y;
    end

    // vertical and rounding
    wire [15:0] vertical_delta = {4'b0, bottom_q} - {4'b0, top_q};
    wire [15:0] value = {top_q, 4'b0} + fraction_y_q * vertical_delta + 16'd128 - {15'b0, rounding};

    always @(posedge clk) begin
        sample <= value[15:8];
    end

endmodule
