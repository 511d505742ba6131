// Code length class of one vector difference component
//
// Class 0 is a zero difference (1 bit). Classes 1 to 7 group the magnitudes
// whose motion codes of Table B-12 have the same length, 2, 3, 4, 6, 7, 9 and
// 10 bits before the sign bit and the F_CODE - 1 residual bits.
module me_code_length (
    input  wire [11:0] difference,
    input  wire [2:0]  extra,
    output reg  [2:0]  length_class
);

    // |d| - 1 is ~d for a negative d
    wire [10:0] magnitude_less = difference[11] ? ~difference[10:0] : difference[10:0] - 11'd1;
    wire [10:0] quotient = magnitude_less >> extra;

    always @(*) begin
        if (difference == 12'd0) begin
            length_class = 3'd0;
        end else if (quotient < 11'd4) begin
            length_class = quotient[2:0] + 3'd1;
        end else if (quotient < 11'd7) begin
            length_class = 3'd5;
        end else if (quotient < 11'd10) begin
            length_class = 3'd6;
        end else begin
            length_class = 3'd7;
        end
    end

endmodule
