// Smoke test of the whole top: pictures in, dec and pred beats out
`timescale 1ns / 1ps

module top_smoke_tb #(
    parameter ROW_WIDTH = 8
);

    localparam ROWS = 2;
    localparam COLUMNS = 3;
    localparam MBS = ROWS * COLUMNS;
    localparam PICTURES = 4;
    localparam WIN_PER_PICTURE = ROWS * (64 + 512) + ROWS * (COLUMNS - 1) * (64 + 64);
    localparam CUR_PER_PICTURE = MBS * 16;
    localparam IVEC_PER_PICTURE = MBS * 4;
    localparam WATCHDOG = 20000;

    reg clk = 1'b0;
    always #0.45 clk = ~clk;

    reg rst_n = 1'b0;
    reg ctl_rst_n = 1'b0;
    reg ctl_clk_en = 1'b0;

    reg          win_valid = 1'b0;
    wire         win_ready;
    reg  [255:0] win_data = 256'd0;
    reg  [1:0]   win_kind = 2'd0;
    reg          win_pic_first = 1'b0;
    reg  [1:0]   win_pic_id = 2'd0;
    reg          cur_valid = 1'b0;
    wire         cur_ready;
    reg  [127:0] cur_data = 128'd0;
    reg          cur_pic_first = 1'b0;
    reg  [1:0]   cur_pic_id = 2'd0;
    reg          ivec_valid = 1'b0;
    wire         ivec_ready;
    reg  [63:0]  ivec_data = 64'd0;
    reg          ivec_pic_first = 1'b0;
    reg  [1:0]   ivec_pic_id = 2'd0;
    wire         dec_valid;
    reg          dec_ready = 1'b0;
    wire [127:0] dec_data;
    wire         dec_first;
    wire         dec_last;
    wire         pred_valid;
    reg          pred_ready = 1'b0;
    wire [127:0] pred_data;
    wire         pred_first;
    wire         pred_last;

    reg          awvalid = 1'b0;
    wire         awready;
    reg  [11:0]  awaddr = 12'd0;
    reg          wvalid = 1'b0;
    wire         wready;
    reg  [31:0]  wdata = 32'd0;
    wire         bvalid;
    reg          bready = 1'b0;
    wire [1:0]   bresp;
    reg          arvalid = 1'b0;
    wire         arready;
    reg  [11:0]  araddr = 12'd0;
    wire         rvalid;
    reg          rready = 1'b0;
    wire [31:0]  rdata;
    wire [1:0]   rresp;
    wire [15:0]  scan_out;

    steerage_me #(
        .ROW_WIDTH (ROW_WIDTH)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ctl_rst_n      (ctl_rst_n),
        .ctl_clk_en     (ctl_clk_en),
        .win_valid      (win_valid),
        .win_ready      (win_ready),
        .win_data       (win_data),
        .win_kind       (win_kind),
        .win_pic_first  (win_pic_first),
        .win_pic_id     (win_pic_id),
        .cur_valid      (cur_valid),
        .cur_ready      (cur_ready),
        .cur_data       (cur_data),
        .cur_pic_first  (cur_pic_first),
        .cur_pic_id     (cur_pic_id),
        .ivec_valid     (ivec_valid),
        .ivec_ready     (ivec_ready),
        .ivec_data      (ivec_data),
        .ivec_pic_first (ivec_pic_first),
        .ivec_pic_id    (ivec_pic_id),
        .dec_valid      (dec_valid),
        .dec_ready      (dec_ready),
        .dec_data       (dec_data),
        .dec_first      (dec_first),
        .dec_last       (dec_last),
        .pred_valid     (pred_valid),
        .pred_ready     (pred_ready),
        .pred_data      (pred_data),
        .pred_first     (pred_first),
        .pred_last      (pred_last),
        .s_axi_awvalid  (awvalid),
        .s_axi_awready  (awready),
        .s_axi_awaddr   (awaddr),
        .s_axi_wvalid   (wvalid),
        .s_axi_wready   (wready),
        .s_axi_wdata    (wdata),
        .s_axi_wstrb    (4'hf),
        .s_axi_bvalid   (bvalid),
        .s_axi_bready   (bready),
        .s_axi_bresp    (bresp),
        .s_axi_arvalid  (arvalid),
        .s_axi_arready  (arready),
        .s_axi_araddr   (araddr),
        .s_axi_rvalid   (rvalid),
        .s_axi_rready   (rready),
        .s_axi_rdata    (rdata),
        .s_axi_rresp    (rresp),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------
    // Stimulus: PICTURES pictures of ROWS x COLUMNS macroblocks
    // ------------------------------------------------------------------

    reg [260:0] win_beats [0:PICTURES * WIN_PER_PICTURE - 1];
    reg [130:0] cur_beats [0:PICTURES * CUR_PER_PICTURE - 1];
    reg [66:0]  ivec_beats [0:PICTURES * IVEC_PER_PICTURE - 1];

    integer seed;
    integer gaps;

    function [15:0] vector;
        input integer range;
        reg [7:0] x;
        reg [7:0] y;
        begin
            x = $urandom_range(2 * range - 1) - range;
            y = $urandom_range(2 * range - 1) - range;
            vector = {y, x};
        end
    endfunction

    task build;
        integer picture;
        integer row;
        integer column;
        integer beat;
        integer w;
        integer c;
        integer v;
        reg [1:0] id;
        reg first;
        reg [255:0] samples;
        reg [11:0] tx;
        reg [11:0] ty;
        begin
            w = 0;
            c = 0;
            v = 0;
            for (picture = 0; picture < PICTURES; picture = picture + 1) begin
                id = picture;
                for (row = 0; row < ROWS; row = row + 1) begin
                    for (column = 0; column < COLUMNS; column = column + 1) begin
                        first = (row == 0) && (column == 0);
                        for (beat = 0; beat < 64; beat = beat + 1) begin
                            samples = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                            win_beats[w] = {id, first && (beat == 0), 2'd1, samples};
                            w = w + 1;
                        end
                        for (beat = 0; beat < ((column == 0) ? 512 : 64); beat = beat + 1) begin
                            samples = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                            win_beats[w] = {id, 1'b0, (column == 0) ? 2'd2 : 2'd0, samples};
                            w = w + 1;
                        end
                        for (beat = 0; beat < 16; beat = beat + 1) begin
                            cur_beats[c] = {id, first && (beat == 0), $urandom, $urandom, $urandom, $urandom};
                            c = c + 1;
                        end
                        tx = 16 * column - 24;
                        ty = 16 * row - 8;
                        ivec_beats[v] = {id, first, vector(48), vector(48), vector(48), vector(48)};
                        ivec_beats[v + 1] = {id, 1'b0, 13'd0, (row > 0) && (column < COLUMNS - 1), row > 0,
                                             column == 0, vector(24), vector(24), vector(48)};
                        ivec_beats[v + 2] = {id, 1'b0, 4'd0, 60'd0};
                        ivec_beats[v + 3] = {id, 1'b0, 40'd0, ty, tx};
                        v = v + 4;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Stream sources, driven and sampled on the falling edge
    // ------------------------------------------------------------------

    integer win_index = 0;
    integer cur_index = 0;
    integer ivec_index = 0;
    integer win_limit = 0;
    integer cur_limit = 0;
    integer ivec_limit = 0;
    reg win_moving = 1'b0;
    reg cur_moving = 1'b0;
    reg ivec_moving = 1'b0;
    reg restart = 1'b0;
    integer restart_picture = 0;

    function gap;
        input integer dummy;
        begin
            gap = (gaps != 0) && ($urandom_range(3) == 0);
        end
    endfunction

    always @(negedge clk) begin
        if (restart) begin
            win_index = restart_picture * WIN_PER_PICTURE;
            cur_index = restart_picture * CUR_PER_PICTURE;
            ivec_index = restart_picture * IVEC_PER_PICTURE;
            win_moving = 1'b0;
            cur_moving = 1'b0;
            ivec_moving = 1'b0;
        end
        if (win_moving) begin
            win_index = win_index + 1;
        end
        if (cur_moving) begin
            cur_index = cur_index + 1;
        end
        if (ivec_moving) begin
            ivec_index = ivec_index + 1;
        end

        if (!(win_valid && !win_moving)) begin
            win_valid = (win_index < win_limit) && !gap(0);
        end
        if (win_index < PICTURES * WIN_PER_PICTURE) begin
            {win_pic_id, win_pic_first, win_kind, win_data} = win_beats[win_index];
        end
        if (!(cur_valid && !cur_moving)) begin
            cur_valid = (cur_index < cur_limit) && !gap(0);
        end
        if (cur_index < PICTURES * CUR_PER_PICTURE) begin
            {cur_pic_id, cur_pic_first, cur_data} = cur_beats[cur_index];
        end
        if (!(ivec_valid && !ivec_moving)) begin
            ivec_valid = (ivec_index < ivec_limit) && !gap(0);
        end
        if (ivec_index < PICTURES * IVEC_PER_PICTURE) begin
            {ivec_pic_id, ivec_pic_first, ivec_data} = ivec_beats[ivec_index];
        end

        win_moving = win_valid && win_ready;
        cur_moving = cur_valid && cur_ready;
        ivec_moving = ivec_valid && ivec_ready;
    end

    // ------------------------------------------------------------------
    // Output sinks and their checks
    // ------------------------------------------------------------------

    integer errors = 0;
    integer dec_count = 0;
    integer pred_count = 0;
    integer dec_position = 0;
    integer pred_position = 0;
    integer dec_macroblocks = 0;
    integer pred_macroblocks = 0;
    integer dec_starts = 0;
    integer pred_starts = 0;
    integer progress = 0;
    integer expected_index = 0;
    reg [1:0] expected_id = 2'd0;

    // A core reset may cut a macroblock, whose last beat then never comes.
    task cut_outputs;
        begin
            dec_position = 0;
            pred_position = 0;
            dec_starts = 0;
            pred_starts = 0;
        end
    endtask

    always @(negedge clk) begin
        dec_ready = (gaps == 0) || ($urandom_range(2) != 0);
        pred_ready = (gaps == 0) || ($urandom_range(2) != 0);
        if (dec_valid && dec_ready) begin
            if (dec_first !== (dec_position == 0) || dec_last !== (dec_position == 1)) begin
                $display("ERROR dec beat %0d flags first %b last %b", dec_count, dec_first, dec_last);
                errors = errors + 1;
            end
            if (dec_first) begin
                if (dec_data[15:4] !== expected_index[11:0] || dec_data[3:2] !== expected_id) begin
                    $display("ERROR dec beat %0d names picture %0d macroblock %0d, expected %0d and %0d",
                             dec_count, dec_data[3:2], dec_data[15:4], expected_id, expected_index);
                    errors = errors + 1;
                end
                expected_index = (expected_index + 1) % MBS;
                if (expected_index == 0) begin
                    expected_id = expected_id + 2'd1;
                end
                dec_starts = dec_starts + 1;
            end
            dec_position = dec_last ? 0 : dec_position + 1;
            dec_macroblocks = dec_macroblocks + dec_last;
            dec_count = dec_count + 1;
            progress = 0;
        end
        if (pred_valid && pred_ready) begin
            if (pred_first !== (pred_position == 0) || pred_last !== (pred_position == 15)) begin
                $display("ERROR pred beat %0d flags first %b last %b", pred_count, pred_first, pred_last);
                errors = errors + 1;
            end
            if (pred_first) begin
                pred_starts = pred_starts + 1;
                if (pred_starts > dec_starts) begin
                    $display("ERROR pred beat %0d before its macroblock's dec beats", pred_count);
                    errors = errors + 1;
                end
            end
            pred_position = pred_last ? 0 : pred_position + 1;
            pred_macroblocks = pred_macroblocks + pred_last;
            pred_count = pred_count + 1;
            progress = 0;
        end
    end

    integer low_cycles = 0;
    always @(negedge clk) begin
        low_cycles = rst_n ? 0 : low_cycles + 1;
        if (low_cycles > 2 && (win_ready || cur_ready || ivec_ready || dec_valid || pred_valid)) begin
            $display("ERROR port handshake active during core reset");
            errors = errors + 1;
        end
    end

    integer cycle = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
        progress <= progress + 1;
        if (progress > WATCHDOG) begin
            $display("ERROR no output for %0d cycles: dec %0d pred %0d, win %0d cur %0d ivec %0d",
                     WATCHDOG, dec_count, pred_count, win_index, cur_index, ivec_index);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // AXI4-Lite master on the control clock's edges
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        ctl_clk_en <= ~ctl_clk_en;
    end

    // Signals change on the falling edge; a handshake counts when the next
    // rising edge of clk is also a control clock edge.
    task axi_write;
        input [11:0] address;
        input [31:0] value;
        reg address_hit;
        reg data_hit;
        reg response_hit;
        begin
            @(negedge clk);
            awaddr = address;
            wdata = value;
            awvalid = 1'b1;
            wvalid = 1'b1;
            while (awvalid || wvalid) begin
                address_hit = ctl_clk_en && awvalid && awready;
                data_hit = ctl_clk_en && wvalid && wready;
                @(negedge clk);
                if (address_hit) awvalid = 1'b0;
                if (data_hit) wvalid = 1'b0;
            end
            bready = 1'b1;
            response_hit = 1'b0;
            while (!response_hit) begin
                response_hit = ctl_clk_en && bvalid;
                @(negedge clk);
            end
            bready = 1'b0;
        end
    endtask

    task axi_read;
        input  [11:0] address;
        output [31:0] value;
        reg address_hit;
        reg data_hit;
        begin
            @(negedge clk);
            araddr = address;
            arvalid = 1'b1;
            while (arvalid) begin
                address_hit = ctl_clk_en && arready;
                @(negedge clk);
                if (address_hit) arvalid = 1'b0;
            end
            rready = 1'b1;
            data_hit = 1'b0;
            while (!data_hit) begin
                data_hit = ctl_clk_en && rvalid;
                value = rdata;
                @(negedge clk);
            end
            rready = 1'b0;
        end
    endtask

    task commit_set;
        reg [31:0] value;
        begin
            axi_write(12'h010, 32'h0000_1102);
            axi_write(12'h014, 32'h0000_0004);
            axi_write(12'h004, 32'h0000_0001);
            axi_read(12'h004, value);
            if (value[0] !== 1'b1) begin
                $display("ERROR COMMIT reads %h after the write", value);
                errors = errors + 1;
            end
        end
    endtask

    task release_picture;
        input integer picture;
        begin
            win_limit = (picture + 1) * WIN_PER_PICTURE;
            cur_limit = (picture + 1) * CUR_PER_PICTURE;
            ivec_limit = (picture + 1) * IVEC_PER_PICTURE;
        end
    endtask

    integer dec_base = 0;
    integer pred_base = 0;

    task wait_outputs;
        input integer macroblocks;
        begin
            while (dec_macroblocks < dec_base + macroblocks || pred_macroblocks < pred_base + macroblocks) begin
                @(posedge clk);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    reg [31:0] status;
    integer start_cycle;
    integer cut_macroblocks;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
        void'($urandom(seed));
        build();

        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        repeat (8) @(posedge clk);

        // picture 0 with a committed set, picture 1 on the same shadows
        commit_set();
        start_cycle = cycle;
        release_picture(0);
        wait_outputs(MBS);
        $display("picture 0: %0d macroblocks in %0d cycles", MBS, cycle - start_cycle);
        axi_read(12'h004, status);
        if (status[0] !== 1'b0) begin
            $display("ERROR COMMIT still set after the picture start");
            errors = errors + 1;
        end
        start_cycle = cycle;
        release_picture(1);
        wait_outputs(2 * MBS);
        $display("picture 1: %0d macroblocks in %0d cycles", MBS, cycle - start_cycle);

        // core reset in the middle of picture 2
        release_picture(2);
        repeat (1500) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        restart_picture = 2;
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        cut_macroblocks = dec_macroblocks - 2 * MBS;
        $display("core reset after %0d macroblocks of picture 2", cut_macroblocks);
        cut_outputs();
        dec_base = dec_macroblocks;
        pred_base = pred_macroblocks;
        @(negedge clk);
        @(negedge clk);
        if (!(win_ready && cur_ready && ivec_ready)) begin
            $display("ERROR input ports not ready after the core reset");
            errors = errors + 1;
        end

        // Picture 2 again: no valid shadows and no commit, so it is dropped.
        // Picture 3 then starts with a fresh commit.
        repeat (3000) @(posedge clk);
        axi_read(12'h008, status);
        if (status[0] !== 1'b1) begin
            $display("ERROR WAIT_COMMIT not set while a picture is dropped: %h", status);
            errors = errors + 1;
        end
        if (dec_macroblocks != dec_base || dec_starts != 0 || pred_starts != 0) begin
            $display("ERROR dropped picture gave output");
            errors = errors + 1;
        end
        commit_set();
        release_picture(3);
        expected_index = 0;
        expected_id = 2'd3;
        start_cycle = cycle;
        wait_outputs(MBS);
        $display("picture 3: %0d macroblocks in %0d cycles", MBS, cycle - start_cycle);
        axi_read(12'h008, status);
        if (status[0] !== 1'b0) begin
            $display("ERROR WAIT_COMMIT still set after a committed picture");
            errors = errors + 1;
        end

        repeat (200) @(posedge clk);
        if (dec_starts != MBS || pred_starts != MBS || dec_position != 0 || pred_position != 0) begin
            $display("ERROR after the reset %0d dec and %0d pred macroblocks started, expected %0d",
                     dec_starts, pred_starts, MBS);
            errors = errors + 1;
        end
        $display("dec beats %0d, pred beats %0d, errors %0d", dec_count, pred_count, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
