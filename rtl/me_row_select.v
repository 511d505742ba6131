// Row select: cut the region row out of a 32-sample window read, then mirror it
//
// The first stage shifts the read by the region's offset within its column
// group (0 to 7), so span sample c is region column c. The second stage
// gathers, for each horizontal origin, the ROW_WIDTH + 7 integer samples that
// the strip's eight-taps need, mirrored at that origin's block edges. The
// mirror pattern depends only on the partition width and the strip, which
// the configuration {wide, strip} names.
module me_row_select #(
    parameter ROW_WIDTH = 8
) (
    input  wire                         clk,
    input  wire [2:0]                   offset,
    input  wire [2:0]                   config_code,
    input  wire [255:0]                 row,
    output reg  [8*(ROW_WIDTH+7)-1:0]   taps0,
    output reg  [8*(ROW_WIDTH+7)-1:0]   taps1
);

    localparam integer SPAN = 18;
    localparam integer TAPS = ROW_WIDTH + 7;

    // region column of integer sample m of an origin's taps
    function integer source;
        input integer code;
        input integer origin;
        input integer m;
        integer width;
        integer first;
        integer index;
        begin
            width = (code >= 4) ? 16 : 8;
            first = (code % 4) * ROW_WIDTH;
            if (first >= width) begin
                first = 0;
            end
            index = first - 3 + m;
            if (index < 0) begin
                index = -1 - index;
            end else if (index > width) begin
                index = 2 * width + 1 - index;
            end
            source = origin + index;
        end
    endfunction

    // shift, one select copy per byte slice
    reg [2:0] shift [0:SPAN-1];
    reg [8*SPAN-1:0] span;
    reg [2:0] config_q;

    integer slice;

    always @(posedge clk) begin
        for (slice = 0; slice < SPAN; slice = slice + 1) begin
            shift[slice] <= offset;
        end
    end

    always @(posedge clk) begin
        config_q <= config_code;
    end

    genvar column;

    generate
        for (column = 0; column < SPAN; column = column + 1) begin : g_slice
            wire [63:0] reach = row[8*column +: 64];

            always @(posedge clk) begin
                span[8*column +: 8] <= reach[8*shift[column] +: 8];
            end
        end
    endgenerate

    // mirror
    genvar origin;
    genvar m;
    genvar code;

    generate
        for (origin = 0; origin < 2; origin = origin + 1) begin : g_origin
            for (m = 0; m < TAPS; m = m + 1) begin : g_tap
                wire [63:0] choice;

                for (code = 0; code < 8; code = code + 1) begin : g_code
                    localparam integer SOURCE = source(code, origin, m);
                    assign choice[8*code +: 8] = span[8*SOURCE +: 8];
                end

                always @(posedge clk) begin
                    if (origin == 0) begin
                        taps0[8*m +: 8] <= choice[8*config_q +: 8];
                    end else begin
                        taps1[8*m +: 8] <= choice[8*config_q +: 8];
                    end
                end
            end
        end
    endgenerate

endmodule
