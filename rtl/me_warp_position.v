// Warped positions of the GMC pass, kept by increments
//
// The affine map A = A0 + X gx + Y gy carries 12 fraction bits below 1/16
// sample, and A0 starts half a 1/16 step up, so the 1/16 positions round to
// nearest as ISO/IEC 14496-2 rounds them for two and three warping points.
// We derive gx and gy once per picture and from then on only add,
// 16 gx per macroblock along a picture row, 16 gy per row start and one step
// per group inside a pass. Lanes are kept relative to the tile origin, so a
// tap's column, row and fraction are plain bit fields.
module me_warp_position #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 load_set,
    input  wire                 load_mb,
    input  wire [2:0]           step,
    input  wire                 advance,
    input  wire                 row_end,
    input  wire [1:0]           warp_points,
    input  wire [15:0]          warp_du0,
    input  wire [15:0]          warp_dv0,
    input  wire [15:0]          warp_du1,
    input  wire [15:0]          warp_dv1,
    input  wire [15:0]          warp_du2,
    input  wire [15:0]          warp_dv2,
    input  wire [3:0]           log2_w,
    input  wire [3:0]           log2_h,
    input  wire                 pic_first,
    input  wire                 row_first,
    input  wire [11:0]          tile_x,
    input  wire [11:0]          tile_y,
    output wire [LANES*6-1:0]   lane_column,
    output wire [LANES*5-1:0]   lane_row,
    output wire [LANES*4-1:0]   lane_fraction_x,
    output wire [LANES*4-1:0]   lane_fraction_y,
    output wire                 lane_outside,
    output wire [19:0]          average
);

    // Taps need positions modulo 2^22 and the average modulo 2^32, so only the
    // outside flag needs more. 36 bits hold every position of a picture up to
    // 4096 samples square while no gradient component reaches 8 samples per
    // sample, and a steeper picture is outside its tiles everywhere.
    localparam WIDTH = 36;
    localparam SUM = 20;
    localparam LANE_SHIFT = (LANES == 4) ? 2 : 1;

    // Setup steps in order. A new picture runs all of them and a macroblock
    // only the last three, and steps 2 to 6 share one adder per component.
    localparam GRADIENT = 3'd1;
    localparam ROW_STEP_A = 3'd2;
    localparam ROW_STEP_B = 3'd3;
    localparam TRIPLE = 3'd4;
    localparam CORNER = 3'd5;
    localparam RELATIVE = 3'd6;
    localparam INIT = 3'd7;

    wire init = step == INIT;

    // Picture set. LOG2 above 12, which the specification excludes, counts as 12.
    reg [1:0]  points;
    reg [3:0]  shift_w;
    reg [3:0]  shift_h;
    reg [16:0] diff1_u;
    reg [16:0] diff1_v;
    reg [16:0] diff2_u;
    reg [16:0] diff2_v;
    reg [15:0] origin_u;
    reg [15:0] origin_v;

    always @(posedge clk) begin
        if (load_set) begin
            points <= warp_points;
            shift_w <= (log2_w > 4'd12) ? 4'd0 : 4'd12 - log2_w;
            shift_h <= (log2_h > 4'd12) ? 4'd0 : 4'd12 - log2_h;
            diff1_u <= {warp_du1[15], warp_du1} - {warp_du0[15], warp_du0};
            diff1_v <= {warp_dv1[15], warp_dv1} - {warp_dv0[15], warp_dv0};
            diff2_u <= {warp_du2[15], warp_du2} - {warp_du0[15], warp_du0};
            diff2_v <= {warp_dv2[15], warp_dv2} - {warp_dv0[15], warp_dv0};
            origin_u <= (warp_points == 2'd0) ? 16'd0 : warp_du0;
            origin_v <= (warp_points == 2'd0) ? 16'd0 : warp_dv0;
        end
    end

    // macroblock
    reg        first_of_picture;
    reg        first_of_row;
    reg [11:0] origin_x;
    reg [11:0] origin_y;

    always @(posedge clk) begin
        if (load_mb) begin
            first_of_picture <= pic_first;
            first_of_row <= row_first;
            origin_x <= tile_x;
            origin_y <= tile_y;
        end
    end

    // gradient term 2^(12 - LOG2) d
    function [WIDTH-1:0] scaled;
        input [16:0] difference;
        input [3:0]  shift;
        begin
            scaled = {{(WIDTH-17){difference[16]}}, difference} << shift;
        end
    endfunction

    localparam [WIDTH-1:0] UNIT = 65536;

    wire [WIDTH-1:0] term1_u = scaled(diff1_u, shift_w);
    wire [WIDTH-1:0] term1_v = scaled(diff1_v, shift_w);
    wire [WIDTH-1:0] term2_u = scaled(diff2_u, shift_h);
    wire [WIDTH-1:0] term2_v = scaled(diff2_v, shift_h);
    wire             affine = points[1];
    wire             three_points = points == 2'd3;

    reg [WIDTH-1:0] gx_u;
    reg [WIDTH-1:0] gx_v;
    reg [WIDTH-1:0] gy_u;
    reg [WIDTH-1:0] gy_v;

    always @(posedge clk) begin
        if (step == GRADIENT) begin
            gx_u <= UNIT + (affine ? term1_u : {WIDTH{1'b0}});
            gx_v <= affine ? term1_v : {WIDTH{1'b0}};
            gy_u <= three_points ? term2_u : affine ? -term1_v : {WIDTH{1'b0}};
            gy_v <= UNIT + (three_points ? term2_v : affine ? term1_u : {WIDTH{1'b0}});
        end
    end

    // gradient component of 8 samples or more
    function steep;
        input [WIDTH-1:0] value;
        begin
            steep = (value[WIDTH-1:19] != {(WIDTH-19){1'b0}}) & (value[WIDTH-1:19] != {(WIDTH-19){1'b1}});
        end
    endfunction

    // macroblock position, row start and tile-relative corner
    reg [WIDTH-1:0] corner_u;
    reg [WIDTH-1:0] corner_v;
    reg [WIDTH-1:0] row_start_u;
    reg [WIDTH-1:0] row_start_v;
    reg [WIDTH-1:0] relative_u;
    reg [WIDTH-1:0] relative_v;
    reg [WIDTH-1:0] row_step_u;
    reg [WIDTH-1:0] row_step_v;
    reg [WIDTH-1:0] triple_u;
    reg [WIDTH-1:0] triple_v;
    reg [7:0]       mb_column;
    reg [7:0]       mb_row;
    reg             steep_picture;

    wire [WIDTH-1:0] from_u = first_of_picture ? {{(WIDTH-28){origin_u[15]}}, origin_u, 12'h800}
                            : first_of_row ? row_start_u : corner_u;
    wire [WIDTH-1:0] from_v = first_of_picture ? {{(WIDTH-28){origin_v[15]}}, origin_v, 12'h800}
                            : first_of_row ? row_start_v : corner_v;
    wire [WIDTH-1:0] move_u = first_of_picture ? {WIDTH{1'b0}}
                            : first_of_row ? (gy_u << 4) : (gx_u << 4);
    wire [WIDTH-1:0] move_v = first_of_picture ? {WIDTH{1'b0}}
                            : first_of_row ? (gy_v << 4) : (gx_v << 4);
    wire [WIDTH-1:0] tile_u = {{(WIDTH-28){origin_x[11]}}, origin_x, 16'b0};
    wire [WIDTH-1:0] tile_v = {{(WIDTH-28){origin_y[11]}}, origin_y, 16'b0};

    // shared setup adder
    reg [WIDTH-1:0] left_u;
    reg [WIDTH-1:0] left_v;
    reg [WIDTH-1:0] right_u;
    reg [WIDTH-1:0] right_v;

    always @(*) begin
        case (step)
            ROW_STEP_A: begin
                left_u = gy_u;
                left_v = gy_v;
                right_u = ~(gx_u << 4);
                right_v = ~(gx_v << 4);
            end
            ROW_STEP_B: begin
                left_u = row_step_u;
                left_v = row_step_v;
                right_u = gx_u << LANE_SHIFT;
                right_v = gx_v << LANE_SHIFT;
            end
            TRIPLE: begin
                left_u = gx_u;
                left_v = gx_v;
                right_u = gx_u << 1;
                right_v = gx_v << 1;
            end
            RELATIVE: begin
                left_u = corner_u;
                left_v = corner_v;
                right_u = ~tile_u;
                right_v = ~tile_v;
            end
            default: begin
                left_u = from_u;
                left_v = from_v;
                right_u = move_u;
                right_v = move_v;
            end
        endcase
    end

    wire             subtract = (step == ROW_STEP_A) | (step == RELATIVE);
    wire [WIDTH-1:0] setup_u = left_u + right_u + {{(WIDTH-1){1'b0}}, subtract};
    wire [WIDTH-1:0] setup_v = left_v + right_v + {{(WIDTH-1){1'b0}}, subtract};

    always @(posedge clk) begin
        if ((step == ROW_STEP_A) | (step == ROW_STEP_B)) begin
            row_step_u <= setup_u;
            row_step_v <= setup_v;
        end
        if (step == ROW_STEP_B) begin
            steep_picture <= steep(gx_u) | steep(gx_v) | steep(gy_u) | steep(gy_v);
        end
        if (step == TRIPLE) begin
            triple_u <= setup_u;
            triple_v <= setup_v;
        end
        if (step == CORNER) begin
            corner_u <= setup_u;
            corner_v <= setup_v;
            mb_column <= (first_of_picture | first_of_row) ? 8'd0 : mb_column + 8'd1;
            mb_row <= first_of_picture ? 8'd0 : first_of_row ? mb_row + 8'd1 : mb_row;
        end
        if ((step == CORNER) & (first_of_picture | first_of_row)) begin
            row_start_u <= setup_u;
            row_start_v <= setup_v;
        end
        if (step == RELATIVE) begin
            relative_u <= setup_u;
            relative_v <= setup_v;
        end
    end

    // lanes: start at the corner, step a group along the row, jump at its end
    reg [WIDTH-1:0] lane_u [0:LANES-1];
    reg [WIDTH-1:0] lane_v [0:LANES-1];
    wire [LANES-1:0] outside_flags;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            wire [WIDTH-1:0] offset_u = (k == 0) ? {WIDTH{1'b0}} : (k == 1) ? gx_u
                                      : (k == 2) ? (gx_u << 1) : triple_u;
            wire [WIDTH-1:0] offset_v = (k == 0) ? {WIDTH{1'b0}} : (k == 1) ? gx_v
                                      : (k == 2) ? (gx_v << 1) : triple_v;
            wire [WIDTH-1:0] addend_u = init ? offset_u : row_end ? row_step_u : (gx_u << LANE_SHIFT);
            wire [WIDTH-1:0] addend_v = init ? offset_v : row_end ? row_step_v : (gx_v << LANE_SHIFT);
            wire [WIDTH-1:0] augend_u = init ? relative_u : lane_u[k];
            wire [WIDTH-1:0] augend_v = init ? relative_v : lane_v[k];

            always @(posedge clk) begin
                if (init | advance) begin
                    lane_u[k] <= augend_u + addend_u;
                    lane_v[k] <= augend_v + addend_v;
                end
            end

            wire [WIDTH-1:0] u = lane_u[k];
            wire [WIDTH-1:0] v = lane_v[k];

            assign lane_column[6*k +: 6] = u[21:16];
            assign lane_row[5*k +: 5] = v[20:16];
            assign lane_fraction_x[4*k +: 4] = u[15:12];
            assign lane_fraction_y[4*k +: 4] = v[15:12];

            // integer tap inside 0..62 x 0..30
            wire inside_u = (u[WIDTH-1:22] == {(WIDTH-22){1'b0}}) & (u[21:16] != 6'd63);
            wire inside_v = (v[WIDTH-1:21] == {(WIDTH-21){1'b0}}) & (v[20:16] != 5'd31);
            assign outside_flags[k] = ~(inside_u & inside_v);
        end
    endgenerate

    assign lane_outside = steep_picture | (|outside_flags);

    // Displacement sum modulo 2^20, started at 4096 tx - 16 sum(X) + 512 so
    // that the lanes' tile-relative positions add up to S + 512.
    reg [SUM-1:0] group_sum_u;
    reg [SUM-1:0] group_sum_v;
    reg [SUM-1:0] total_u;
    reg [SUM-1:0] total_v;
    reg [SUM-1:0] lanes_u;
    reg [SUM-1:0] lanes_v;
    integer n;

    always @(*) begin
        lanes_u = {SUM{1'b0}};
        lanes_v = {SUM{1'b0}};
        for (n = 0; n < LANES; n = n + 1) begin
            lanes_u = lanes_u + lane_u[n][SUM+11:12];
            lanes_v = lanes_v + lane_v[n][SUM+11:12];
        end
    end

    wire [SUM-1:0] start_u = {origin_x[7:0], 12'b0} - {mb_column[3:0], 16'b0} - 20'd30208;
    wire [SUM-1:0] start_v = {origin_y[7:0], 12'b0} - {mb_row[3:0], 16'b0} - 20'd30208;

    always @(posedge clk) begin
        group_sum_u <= advance ? lanes_u : {SUM{1'b0}};
        group_sum_v <= advance ? lanes_v : {SUM{1'b0}};
        total_u <= init ? start_u : total_u + group_sum_u;
        total_v <= init ? start_v : total_v + group_sum_v;
    end

    assign average = {total_v[19:10], total_u[19:10]};

endmodule
