// Clamp fed from the lane registers' inverted outputs, for the layout change
module me_tile_clamp_qn #(
    parameter BITS = 6
) (
    input  wire [23:0]     position_n,
    output wire [BITS-1:0] whole,
    output wire [3:0]      fraction
);

    me_tile_clamp #(
        .BITS (BITS)
    ) u_clamp (
        .position (~position_n),
        .whole    (whole),
        .fraction (fraction)
    );

endmodule
