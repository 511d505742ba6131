// Pass control: issue register, partition geometry and row-step sequence
//
// A pass waits in the issue register until the pass before it has issued its
// last row step, so passes run back to back. Each cycle of a pass reads one
// region row, H + 2 rows a strip and W / ROW_WIDTH strips a pass, and the
// part, step and centre of each started pass wait in a queue for its result.
module me_pass_control #(
    parameter ROW_WIDTH = 8
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        pass_valid,
    output wire        pass_ready,
    input  wire [2:0]  pass_part,
    input  wire [1:0]  pass_step,
    input  wire [19:0] pass_center,
    input  wire [6:0]  pass_column,
    input  wire        pass_buf,
    input  wire        pass_rounding,

    // window read of the row step
    output reg         step_valid,
    output reg  [3:0]  step_group,
    output reg  [6:0]  step_window_row,

    // row-step tag
    output wire [2:0]  step_offset,
    output wire [2:0]  step_config,
    output wire        step_rounding,
    output wire [8:0]  step_horizontal,
    output wire [8:0]  step_vertical,
    output wire        step_predict,
    output wire [2:0]  step_code0,
    output wire [2:0]  step_code1,
    output wire        step_first,
    output wire        step_last,
    output wire [3:0]  step_mb_row,
    output wire        step_word,
    output wire        step_upper,
    output wire [3:0]  step_row,
    output wire        step_buf,

    // result queue
    input  wire        result_take,
    output wire [2:0]  result_part,
    output wire [1:0]  result_step,
    output wire [19:0] result_center,

    output wire        active
);

    localparam [1:0] NARROW_LAST = (ROW_WIDTH == 8) ? 2'd0 : 2'd1;
    localparam [1:0] WIDE_LAST = (ROW_WIDTH == 8) ? 2'd1 : 2'd3;

    // issue register
    reg        issue_valid;
    reg [2:0]  issue_part;
    reg [1:0]  issue_step;
    reg [19:0] issue_center;
    reg [6:0]  issue_column;
    reg        issue_buf;
    reg        issue_rounding;

    wire start;

    assign pass_ready = ~issue_valid;

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else if (pass_valid & ~issue_valid) begin
            issue_valid <= 1'b1;
        end else if (start) begin
            issue_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pass_valid & ~issue_valid) begin
            issue_part <= pass_part;
            issue_step <= pass_step;
            issue_center <= pass_center;
            issue_column <= pass_column;
            issue_buf <= pass_buf;
            issue_rounding <= pass_rounding;
        end
    end

    // partition geometry
    wire       is_block = (issue_part != 3'd0) & (issue_part <= 3'd4);
    wire       is_field = (issue_part >= 3'd5);
    wire [1:0] block = issue_part[1:0] - 2'd1;
    wire [3:0] block_x = (is_block & block[0]) ? 4'd8 : 4'd0;
    wire [3:0] block_y = (is_block & block[1]) ? 4'd8 : 4'd0;
    wire       parity = (issue_part == 3'd6);

    // lower integer origin of the candidates, and each candidate's origin and phase
    wire [9:0] low_x = issue_center[9:0] - {8'd0, issue_step};
    wire [9:0] low_y = issue_center[19:10] - {8'd0, issue_step};
    wire [2:0] step_once = {1'b0, issue_step};
    wire [2:0] step_twice = {issue_step, 1'b0};
    wire [2:0] reach_x0 = {1'b0, low_x[1:0]};
    wire [2:0] reach_x1 = {1'b0, low_x[1:0]} + step_once;
    wire [2:0] reach_x2 = {1'b0, low_x[1:0]} + step_twice;
    wire [2:0] reach_y0 = {1'b0, low_y[1:0]};
    wire [2:0] reach_y1 = {1'b0, low_y[1:0]} + step_once;
    wire [2:0] reach_y2 = {1'b0, low_y[1:0]} + step_twice;

    // first region column and row
    wire [6:0] first_column = issue_column + {3'd0, block_x} + low_x[8:2];
    wire [6:0] frame_row = 7'd56 + {3'd0, block_y} + low_y[8:2];
    wire [6:0] field_row = 7'd56 + {6'd0, parity} + {low_y[7:2], 1'b0};

    // row-step generator
    reg        gen_wide;
    reg        gen_tall;
    reg        gen_field;
    reg        gen_parity;
    reg [3:0]  gen_block_x;
    reg [3:0]  gen_block_y;
    reg [2:0]  gen_offset;
    reg [6:0]  gen_base;
    reg        gen_rounding;
    reg [8:0]  gen_horizontal;
    reg [8:0]  gen_vertical;
    reg        gen_predict;
    reg        gen_buf;
    reg [1:0]  gen_strip;
    reg [4:0]  gen_row;

    wire [4:0] height = gen_tall ? 5'd16 : 5'd8;
    wire [1:0] strip_last = gen_wide ? WIDE_LAST : NARROW_LAST;
    wire       row_end = (gen_row == height + 5'd1);
    wire       pass_end = row_end & (gen_strip == strip_last);

    // A pass that reads the current macroblock waits three more cycles after
    // a prediction pass into the same buffer, so its first read comes after
    // the last spare-word write.
    reg  [1:0] predict_ended;
    wire predict_busy = gen_predict & ((step_valid & pass_end) | (|predict_ended));
    wire settle = predict_busy & (issue_step != 2'd0) & (issue_buf == gen_buf);

    always @(posedge clk) begin
        if (rst) begin
            predict_ended <= 2'd0;
        end else begin
            predict_ended <= {predict_ended[0], step_valid & pass_end};
        end
    end

    assign start = issue_valid & (~step_valid | pass_end) & ~settle;

    always @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
            gen_strip <= 2'd0;
            gen_row <= 5'd0;
        end else if (start) begin
            step_valid <= 1'b1;
            gen_strip <= 2'd0;
            gen_row <= 5'd0;
        end else if (step_valid) begin
            if (pass_end) begin
                step_valid <= 1'b0;
            end else if (row_end) begin
                gen_strip <= gen_strip + 2'd1;
                gen_row <= 5'd0;
            end else begin
                gen_row <= gen_row + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            gen_wide <= ~is_block;
            gen_tall <= (issue_part == 3'd0);
            gen_field <= is_field;
            gen_parity <= parity;
            gen_block_x <= block_x;
            gen_block_y <= block_y;
            gen_offset <= first_column[2:0];
            gen_base <= is_field ? field_row : frame_row;
            gen_rounding <= issue_rounding;
            gen_horizontal <= {reach_x2, reach_x1, reach_x0};
            gen_vertical <= {reach_y2, reach_y1, reach_y0};
            gen_predict <= (issue_step == 2'd0);
            gen_buf <= issue_buf;
            step_group <= first_column[6:3];
            step_window_row <= is_field ? field_row : frame_row;
        end else if (step_valid) begin
            if (row_end) begin
                step_window_row <= gen_base;
            end else begin
                step_window_row <= step_window_row + (gen_field ? 7'd2 : 7'd1);
            end
        end
    end

    // edge code of output row j: 1 to 3 for rows 0 to 2, 4 to 6 for rows H - 1 to H - 3
    function [2:0] edge_code;
        input [4:0] j;
        input tall;
        reg [4:0] rows;
        reg [4:0] from_end;
        begin
            rows = tall ? 5'd16 : 5'd8;
            from_end = rows + 5'd3 - j;
            if (j < 5'd3) begin
                edge_code = j[2:0] + 3'd1;
            end else if (j >= rows - 5'd3) begin
                edge_code = from_end[2:0];
            end else begin
                edge_code = 3'd0;
            end
        end
    endfunction

    // row-step tag
    wire [4:0] strip_column = {1'b0, gen_block_x} + ((ROW_WIDTH == 8) ? {gen_strip, 3'd0} : {1'b0, gen_strip, 2'd0});

    assign step_offset = gen_offset;
    assign step_config = {gen_wide, gen_strip};
    assign step_rounding = gen_rounding;
    assign step_horizontal = gen_horizontal;
    assign step_vertical = gen_vertical;
    assign step_predict = gen_predict;
    assign step_code0 = (gen_row >= height) ? 3'd7 : edge_code(gen_row, gen_tall);
    assign step_code1 = ((gen_row == 5'd0) | (gen_row > height)) ? 3'd7 : edge_code(gen_row - 5'd1, gen_tall);
    assign step_first = (gen_strip == 2'd0) & (gen_row == 5'd0);
    assign step_last = (gen_strip == strip_last) & (gen_row == height);
    assign step_mb_row = gen_field ? {gen_row[2:0], gen_parity} : gen_block_y + gen_row[3:0];
    assign step_word = strip_column[3];
    assign step_upper = strip_column[2];
    assign step_row = gen_row[3:0];
    assign step_buf = gen_buf;

    // result queue, four passes deep
    reg [24:0] queue [0:3];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
        end else begin
            if (start) begin
                queue_write <= queue_write + 2'd1;
            end
            if (result_take) begin
                queue_read <= queue_read + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            queue[queue_write] <= {issue_center, issue_step, issue_part};
        end
    end

    assign result_part = queue[queue_read][2:0];
    assign result_step = queue[queue_read][4:3];
    assign result_center = queue[queue_read][24:5];

    assign active = issue_valid | step_valid;

endmodule
