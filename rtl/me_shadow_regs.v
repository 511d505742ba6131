// Core-side copy of the register set, the TILE_OUTSIDE flag and the COMMIT clear.
//
// The set is copied on copy, which the sequencer pulses at a picture start
// while COMMIT is set. take then stays high until a cycle with ctl_clk_en high,
// so that exactly one control clock edge sees it.
module me_shadow_regs (
    input  wire        clk,
    input  wire        rst,

    input  wire        copy,
    input  wire [13:0] set_picture,
    input  wire [7:0]  set_lambda,
    input  wire [95:0] set_warp,
    input  wire        ctl_clk_en,
    output reg         take,
    output reg         shadow_valid,

    input  wire        outside,
    input  wire        outside_clear,
    output reg         tile_outside,

    output wire        rounding,
    output wire [2:0]  f_code,
    output wire [1:0]  warp_points,
    output wire [3:0]  log2_w,
    output wire [3:0]  log2_h,
    output wire [7:0]  lambda,
    output wire [15:0] warp_du0,
    output wire [15:0] warp_dv0,
    output wire [15:0] warp_du1,
    output wire [15:0] warp_dv1,
    output wire [15:0] warp_du2,
    output wire [15:0] warp_dv2
);

    reg [13:0] picture;
    reg [7:0]  lambda_copy;
    reg [95:0] warp;

    // Shadow set
    always @(posedge clk) begin
        if (copy) begin
            picture <= set_picture;
            lambda_copy <= set_lambda;
            warp <= set_warp;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            shadow_valid <= 1'b0;
        end else if (copy) begin
            shadow_valid <= 1'b1;
        end
    end

    // COMMIT clear request
    always @(posedge clk) begin
        if (rst) begin
            take <= 1'b0;
        end else if (copy) begin
            take <= 1'b1;
        end else if (ctl_clk_en) begin
            take <= 1'b0;
        end
    end

    // TILE_OUTSIDE keeps its value through a core reset, as a status bit of
    // the control registers does. The control reset clears it through
    // outside_clear, and a new event wins over a clear.
    always @(posedge clk) begin
        if (outside) begin
            tile_outside <= 1'b1;
        end else if (outside_clear) begin
            tile_outside <= 1'b0;
        end
    end

    assign rounding = picture[0];
    assign f_code = picture[3:1];
    assign warp_points = picture[5:4];
    assign log2_w = picture[9:6];
    assign log2_h = picture[13:10];
    assign lambda = lambda_copy;
    assign warp_du0 = warp[15:0];
    assign warp_dv0 = warp[31:16];
    assign warp_du1 = warp[47:32];
    assign warp_dv1 = warp[63:48];
    assign warp_du2 = warp[79:64];
    assign warp_dv2 = warp[95:80];

endmodule
