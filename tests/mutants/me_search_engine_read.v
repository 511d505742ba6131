// Search engine with its buffer addresses and write data seen only while enabled
module me_search_engine_read (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         pass_valid,
    output wire         pass_ready,
    input  wire [2:0]   pass_part,
    input  wire [1:0]   pass_step,
    input  wire [19:0]  pass_center,
    input  wire [6:0]   pass_column,
    input  wire         pass_buf,
    input  wire         pass_rounding,
    output wire         win_rd_en,
    output wire [3:0]   win_rd_group,
    output wire [6:0]   win_rd_row,
    input  wire [255:0] win_rd_row0,
    input  wire [255:0] win_rd_row1,
    output wire         cur_rd_en,
    output wire         cur_rd_buf,
    output wire [4:0]   cur_rd_word,
    input  wire [63:0]  cur_rd_data,
    output wire         pred_wr_en,
    output wire         pred_wr_buf,
    output wire [4:0]   pred_wr_word,
    output wire [63:0]  pred_wr_data,
    output wire         res_valid,
    output wire [2:0]   res_part,
    output wire [1:0]   res_step,
    output wire [19:0]  res_center,
    output wire [143:0] res_sad,
    output wire [3:0]   res_best,
    output wire         busy
);

    wire        read_buf;
    wire [4:0]  read_word;
    wire        write_buf;
    wire [4:0]  write_word;
    wire [63:0] write_data;

    me_search_engine u_search_engine (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .pass_valid    (pass_valid),
        .pass_ready    (pass_ready),
        .pass_part     (pass_part),
        .pass_step     (pass_step),
        .pass_center   (pass_center),
        .pass_column   (pass_column),
        .pass_buf      (pass_buf),
        .pass_rounding (pass_rounding),
        .win_rd_en     (win_rd_en),
        .win_rd_group  (win_rd_group),
        .win_rd_row    (win_rd_row),
        .win_rd_row0   (win_rd_row0),
        .win_rd_row1   (win_rd_row1),
        .cur_rd_en     (cur_rd_en),
        .cur_rd_buf    (read_buf),
        .cur_rd_word   (read_word),
        .cur_rd_data   (cur_rd_data),
        .pred_wr_en    (pred_wr_en),
        .pred_wr_buf   (write_buf),
        .pred_wr_word  (write_word),
        .pred_wr_data  (write_data),
        .res_valid     (res_valid),
        .res_part      (res_part),
        .res_step      (res_step),
        .res_center    (res_center),
        .res_sad       (res_sad),
        .res_best      (res_best),
        .busy          (busy)
    );

    assign cur_rd_buf = cur_rd_en & read_buf;
    assign cur_rd_word = {5{cur_rd_en}} & read_word;
    assign pred_wr_buf = pred_wr_en & write_buf;
    assign pred_wr_word = {5{pred_wr_en}} & write_word;
    assign pred_wr_data = {64{pred_wr_en}} & write_data;

endmodule
