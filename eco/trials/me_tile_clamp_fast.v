// Tile-edge clamp of one warped position component, detector apart
module me_tile_clamp #(
    parameter BITS = 6
) (
    input  wire [23:0]     position,
    output wire [BITS-1:0] whole,
    output wire [3:0]      fraction
);

    // A position beyond the tile is found from the bits above the integer
    // part alone. On the last sample the integer part is already all ones, so
    // only the fraction needs to know that it is there.
    wire below = position[23];
    wire beyond = |position[22:BITS+4];
    wire last = &position[BITS+3:4];

    assign whole = {BITS{~below}} & (position[BITS+3:4] | {BITS{beyond}});
    assign fraction = {4{~(below | beyond | last)}} & position[3:0];

endmodule
