// Vector predictor: component-wise median of three candidates with the validity rule
module me_median3 (
    input  wire [19:0] first,
    input  wire [19:0] second,
    input  wire [19:0] third,
    input  wire        first_valid,
    input  wire        second_valid,
    input  wire        third_valid,
    output wire [19:0] median
);

    // A lone valid candidate is the predictor, an invalid one of two counts as (0, 0)
    wire lone = (first_valid + second_valid + third_valid) == 2'd1;
    wire [19:0] lone_vector = first_valid ? first : second_valid ? second : third;

    wire [19:0] a = first_valid ? first : 20'd0;
    wire [19:0] b = second_valid ? second : 20'd0;
    wire [19:0] c = third_valid ? third : 20'd0;

    wire [9:0] median_x;
    wire [9:0] median_y;

    me_median3_component u_x (
        .a      (a[9:0]),
        .b      (b[9:0]),
        .c      (c[9:0]),
        .median (median_x)
    );

    me_median3_component u_y (
        .a      (a[19:10]),
        .b      (b[19:10]),
        .c      (c[19:10]),
        .median (median_y)
    );

    assign median = lone ? lone_vector : {median_y, median_x};

endmodule
