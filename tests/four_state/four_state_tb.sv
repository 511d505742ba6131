// Four-state check of the handshake and flag outputs around a reset
module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int ACTED_CYCLES = 6;
  localparam int RUN_CYCLES = 200;
  localparam int OUTPUTS = 17;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         ctl_clk_en = 1'b0;

  wire          win_ready;
  wire          cur_ready;
  wire          ivec_ready;
  wire          dec_valid;
  wire  [127:0] dec_data;
  wire          dec_first;
  wire          dec_last;
  wire          pred_valid;
  wire  [127:0] pred_data;
  wire          pred_first;
  wire          pred_last;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire  [15:0]  scan_out;

  steerage_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_en     (ctl_clk_en),
    .win_valid      (1'b0),
    .win_ready      (win_ready),
    .win_data       (256'd0),
    .win_kind       (2'd0),
    .win_pic_first  (1'b0),
    .win_pic_id     (2'd0),
    .cur_valid      (1'b0),
    .cur_ready      (cur_ready),
    .cur_data       (128'd0),
    .cur_pic_first  (1'b0),
    .cur_pic_id     (2'd0),
    .ivec_valid     (1'b0),
    .ivec_ready     (ivec_ready),
    .ivec_data      (64'd0),
    .ivec_pic_first (1'b0),
    .ivec_pic_id    (2'd0),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b0),
    .dec_data       (dec_data),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .pred_valid     (pred_valid),
    .pred_ready     (1'b0),
    .pred_data      (pred_data),
    .pred_first     (pred_first),
    .pred_last      (pred_last),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #0.45 clk = ~clk;

  // Watched outputs
  string names [OUTPUTS] = '{
    "win_ready", "cur_ready", "ivec_ready", "dec_valid", "dec_first", "dec_last",
    "pred_valid", "pred_first", "pred_last", "s_axi_awready", "s_axi_wready",
    "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp",
    "scan_out"};
  logic unknown [OUTPUTS];

  always_comb begin
    unknown[0] = $isunknown(win_ready);
    unknown[1] = $isunknown(cur_ready);
    unknown[2] = $isunknown(ivec_ready);
    unknown[3] = $isunknown(dec_valid);
    unknown[4] = $isunknown(dec_first);
    unknown[5] = $isunknown(dec_last);
    unknown[6] = $isunknown(pred_valid);
    unknown[7] = $isunknown(pred_first);
    unknown[8] = $isunknown(pred_last);
    unknown[9] = $isunknown(s_axi_awready);
    unknown[10] = $isunknown(s_axi_wready);
    unknown[11] = $isunknown(s_axi_arready);
    unknown[12] = $isunknown(s_axi_bvalid);
    unknown[13] = $isunknown(s_axi_rvalid);
    unknown[14] = $isunknown(s_axi_bresp);
    unknown[15] = $isunknown(s_axi_rresp);
    unknown[16] = $isunknown(scan_out);
  end

  int cycle = 0;
  int checked = 0;
  int bad_cycles [OUTPUTS];
  int first_bad [OUTPUTS];
  int bad_in_reset [OUTPUTS];
  int failed = 0;

  // Stimulus and sampling on the falling edge, half a cycle from the logic's
  // edge. ctl_clk_en toggles, so the control clock runs at half rate.
  initial begin
    foreach (bad_cycles[output_index]) begin
      bad_cycles[output_index] = 0;
      bad_in_reset[output_index] = 0;
      first_bad[output_index] = -1;
    end

    while (cycle < RESET_CYCLES + RUN_CYCLES) begin
      @(negedge clk);
      cycle++;
      ctl_clk_en = ~ctl_clk_en;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
      end

      // The synchronizers take two edges and the registers one more, which
      // is six cycles for the control clock at half rate.
      if (cycle > ACTED_CYCLES) begin
        checked++;
        foreach (unknown[output_index]) begin
          if (unknown[output_index]) begin
            bad_cycles[output_index]++;
            if (first_bad[output_index] < 0) first_bad[output_index] = cycle;
            if (cycle <= RESET_CYCLES) bad_in_reset[output_index]++;
          end
        end
      end
    end

    foreach (bad_cycles[output_index]) begin
      if (bad_cycles[output_index] != 0) begin
        failed++;
        $display("FAULT: %s unknown in %0d of %0d cycles (%0d of them in reset), first in cycle %0d",
                 names[output_index], bad_cycles[output_index], checked, bad_in_reset[output_index],
                 first_bad[output_index]);
      end
    end
    if (checked != RESET_CYCLES + RUN_CYCLES - ACTED_CYCLES) begin
      $error("FAIL four-state: %0d cycles checked", checked);
    end else if (failed != 0) begin
      $error("FAIL four-state: %0d of %0d outputs unknown after the reset acted", failed, OUTPUTS);
    end else begin
      $display("PASS four-state: %0d outputs known in all %0d cycles, %0d in reset and %0d after",
               OUTPUTS, checked, RESET_CYCLES - ACTED_CYCLES, RUN_CYCLES);
    end
    $finish;
  end

endmodule
