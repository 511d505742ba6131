// Top-level testbench with room for a picture of more than 4,096 macroblocks
module index_wrap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  steerage_me_tb #(
    .WIN_LINES  (1 << 20),
    .CUR_LINES  (1 << 17),
    .IVEC_LINES (1 << 15),
    .MB_LINES   (1 << 13)
  ) bench ();
endmodule
