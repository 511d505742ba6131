// Median of three signed 10-bit values
module me_median3_component (
    input  wire [9:0] a,
    input  wire [9:0] b,
    input  wire [9:0] c,
    output reg  [9:0] median
);

    // Three compares in parallel, then a decision tree that also holds on ties
    wire a_below_b = $signed(a) < $signed(b);
    wire a_below_c = $signed(a) < $signed(c);
    wire b_below_c = $signed(b) < $signed(c);

    always @(*) begin
        if (a_below_b) begin
            if (b_below_c) begin
                median = b;
            end else if (a_below_c) begin
                median = c;
            end else begin
                median = a;
            end
        end else begin
            if (a_below_c) begin
                median = a;
            end else if (b_below_c) begin
                median = c;
            end else begin
                median = b;
            end
        end
    end

endmodule
