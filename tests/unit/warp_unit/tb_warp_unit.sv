// Warp unit and tile store bench, against the reference model's GMC passes
module tb;

    parameter ROW_WIDTH = 8;

    localparam MAX_MB = 256;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // units under test
    reg          tile_valid = 1'b0;
    wire         tile_ready;
    reg          tile_buf = 1'b0;
    reg  [5:0]   tile_beat = 6'd0;
    reg  [255:0] tile_data = 256'd0;

    reg          start = 1'b0;
    wire         idle;
    reg          start_buf = 1'b0;
    reg          pic_first = 1'b0;
    reg          row_first = 1'b0;
    reg  [11:0]  tile_x = 12'd0;
    reg  [11:0]  tile_y = 12'd0;
    reg  [1:0]   warp_points = 2'd0;
    reg  [15:0]  warp_du0 = 16'd0;
    reg  [15:0]  warp_dv0 = 16'd0;
    reg  [15:0]  warp_du1 = 16'd0;
    reg  [15:0]  warp_dv1 = 16'd0;
    reg  [15:0]  warp_du2 = 16'd0;
    reg  [15:0]  warp_dv2 = 16'd0;
    reg  [3:0]   log2_w = 4'd0;
    reg  [3:0]   log2_h = 4'd0;
    reg          rounding = 1'b0;

    wire         warp_rd_en;
    wire         warp_rd_buf;
    wire [6:0]   warp_rd_even_word;
    wire [6:0]   warp_rd_odd_word;
    wire [63:0]  rd_even_data;
    wire [63:0]  rd_odd_data;

    wire         cur_rd_en;
    wire         cur_rd_buf;
    wire [4:0]   cur_rd_word;
    reg  [63:0]  cur_rd_data;
    wire         cur_wr_en;
    wire         cur_wr_buf;
    wire [4:0]   cur_wr_word;
    wire [63:0]  cur_wr_data;

    wire         done;
    wire [15:0]  sad;
    wire [19:0]  average;
    wire         outside;

    // The bench takes the tile store's read port for its own check at the end.
    reg          bench_reads = 1'b0;
    reg          bench_rd_en = 1'b0;
    reg          bench_rd_buf = 1'b0;
    reg  [6:0]   bench_rd_word = 7'd0;

    wire         rd_en = bench_reads ? bench_rd_en : warp_rd_en;
    wire         rd_buf = bench_reads ? bench_rd_buf : warp_rd_buf;

    me_tile_store u_tiles (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .tile_valid   (tile_valid),
        .tile_ready   (tile_ready),
        .tile_buf     (tile_buf),
        .tile_beat    (tile_beat),
        .tile_data    (tile_data),
        .rd_en        (rd_en),
        .rd_buf       (rd_buf),
        .rd_even_word (bench_reads ? bench_rd_word : warp_rd_even_word),
        .rd_odd_word  (bench_reads ? bench_rd_word : warp_rd_odd_word),
        .rd_even_data (rd_even_data),
        .rd_odd_data  (rd_odd_data)
    );

    me_warp_unit #(
        .ROW_WIDTH (ROW_WIDTH)
    ) u_warp (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .start             (start),
        .idle              (idle),
        .start_buf         (start_buf),
        .pic_first         (pic_first),
        .row_first         (row_first),
        .tile_x            (tile_x),
        .tile_y            (tile_y),
        .warp_points       (warp_points),
        .warp_du0          (warp_du0),
        .warp_dv0          (warp_dv0),
        .warp_du1          (warp_du1),
        .warp_dv1          (warp_dv1),
        .warp_du2          (warp_du2),
        .warp_dv2          (warp_dv2),
        .log2_w            (log2_w),
        .log2_h            (log2_h),
        .rounding          (rounding),
        .tile_rd_en        (warp_rd_en),
        .tile_rd_buf       (warp_rd_buf),
        .tile_rd_even_word (warp_rd_even_word),
        .tile_rd_odd_word  (warp_rd_odd_word),
        .tile_rd_even_data (rd_even_data),
        .tile_rd_odd_data  (rd_odd_data),
        .cur_rd_en         (cur_rd_en),
        .cur_rd_buf        (cur_rd_buf),
        .cur_rd_word       (cur_rd_word),
        .cur_rd_data       (cur_rd_data),
        .cur_wr_en         (cur_wr_en),
        .cur_wr_buf        (cur_wr_buf),
        .cur_wr_word       (cur_wr_word),
        .cur_wr_data       (cur_wr_data),
        .done              (done),
        .sad               (sad),
        .average           (average),
        .outside           (outside)
    );

    // Released lanes against the pairs that the read port fetched into their
    // slots. The fetch logic keeps its own record of each slot's pair, and a
    // lane may be released only where that record and the read agree.
    localparam LANES = ROW_WIDTH / 2;

    wire       fetch_read = u_warp.u_fetch.read_en;
    wire       fetch_slot = u_warp.u_fetch.read_slot;
    wire [7:0] fetch_pair = {u_warp.u_fetch.read_odd_word[6:3], u_warp.u_fetch.read_parity,
                             u_warp.u_fetch.read_odd_word[2:0]};
    reg  [7:0] slot_read [0:1];
    integer    releases = 0;

    always @(posedge u_warp.data_clk) begin
        if (fetch_read) begin
            slot_read[fetch_slot] <= fetch_pair;
        end
    end

    function automatic [7:0] slot_content(input reg slot);
        slot_content = (fetch_read && fetch_slot == slot) ? fetch_pair : slot_read[slot];
    endfunction

    always @(posedge clk) begin : release_check
        integer    k;
        reg [18:0] lane;
        reg [7:0]  left;
        reg [7:0]  right;
        if (!rst) begin
            for (k = 0; k < LANES; k = k + 1) begin
                if (u_warp.u_fetch.lane_done[k]) begin
                    releases = releases + 1;
                    lane = u_warp.u_fetch.entry0[19*k +: 19];
                    left = {lane[10:6], lane[5:3]};
                    right = {lane[10:6], lane[5:3] + {2'b0, lane[2:0] == 3'd7}};
                    if (slot_content(u_warp.u_fetch.lane_left_slot[k]) !== left) begin
                        fail($sformatf("lane %0d released with left pair %h, its slot was read at %h",
                                       k, left, slot_content(u_warp.u_fetch.lane_left_slot[k])));
                    end
                    if (slot_content(u_warp.u_fetch.lane_right_slot[k]) !== right) begin
                        fail($sformatf("lane %0d released with right pair %h, its slot was read at %h",
                                       k, right, slot_content(u_warp.u_fetch.lane_right_slot[k])));
                    end
                end
            end
        end
    end

    // cases
    reg [199:0] passes [0:MAX_MB-1];
    reg [255:0] tiles [0:MAX_MB*64-1];
    reg [63:0]  currents [0:MAX_MB*32-1];
    reg [63:0]  spares [0:MAX_MB*32-1];
    reg [39:0]  results [0:MAX_MB-1];
    reg [31:0]  counts [0:0];
    string      names [0:31];
    integer     macroblocks;

    // Stimulus changes one time unit after the edge, so that every simulator
    // lets the edge sample the values from before it.
    task automatic step;
        @(posedge clk);
        #1;
    endtask

    integer errors = 0;
    integer seed = 1;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Behavioural current macroblock buffers: word 0-31 the macroblock, 32-63
    // the spare words. Read data is valid exactly three cycles after the
    // request, and garbage in every other cycle.
    reg [63:0] cur_memory [0:127];
    integer    spare_writes [0:63];
    reg [2:0]  cur_pending = 3'b000;
    reg [6:0]  cur_address1;
    reg [6:0]  cur_address2;
    reg        pass_buffer = 1'b0;
    reg        pass_running = 1'b0;
    integer    done_count = 0;

    always @(posedge clk) begin
        cur_pending <= {cur_pending[1:0], cur_rd_en};
        cur_address1 <= {cur_rd_buf, 1'b0, cur_rd_word};
        cur_address2 <= cur_address1;
        if (cur_pending[1]) begin
            cur_rd_data <= cur_memory[cur_address2];
        end else begin
            cur_rd_data <= {$random(seed), $random(seed)};
        end
        if (cur_wr_en) begin
            cur_memory[{cur_wr_buf, 1'b1, cur_wr_word}] <= cur_wr_data;
            spare_writes[{cur_wr_buf, cur_wr_word}] = spare_writes[{cur_wr_buf, cur_wr_word}] + 1;
        end
        if (cur_rd_en & cur_wr_en) begin
            fail("current buffer read and write in one cycle");
        end
        if ((cur_rd_en & cur_rd_buf != pass_buffer) | (cur_wr_en & cur_wr_buf != pass_buffer)) begin
            fail("current buffer access to the wrong buffer");
        end
        if ((cur_rd_en | cur_wr_en) & ~pass_running) begin
            fail("current buffer access outside a pass");
        end
        if (warp_rd_en & (warp_rd_buf != pass_buffer | ~pass_running)) begin
            fail("tile read outside the pass's buffer");
        end
        if (outside & ~done) begin
            fail("outside without done");
        end
        if (done) begin
            done_count = done_count + 1;
        end
        if (pass_running & idle & ~start & ~done) begin
            fail("idle during a pass");
        end
    end

    // Pass timing: start to done, and the fetch window from the first group
    // queued to the last group released.
    integer start_cycle;
    integer fetch_first;
    integer fetch_last;

    always @(posedge clk) begin
        if (pass_running & (fetch_first < 0) & (u_warp.u_fetch.count != 2'd0)) begin
            fetch_first = cycle;
        end
        if (pass_running & u_warp.u_fetch.pass_done) begin
            fetch_last = cycle;
        end
    end

    // tile fill
    reg tile_loaded [0:MAX_MB-1];
    reg pass_checked [0:MAX_MB-1];

    task automatic send_beat(input reg buffer, input integer beat, input reg [255:0] data);
        tile_valid <= 1'b1;
        tile_buf <= buffer;
        tile_beat <= beat[5:0];
        tile_data <= data;
        forever begin
            @(negedge clk);
            if (tile_ready) begin
                break;
            end
        end
        step();
        tile_valid <= 1'b0;
        tile_buf <= ~buffer;
        tile_data <= {8{$random(seed)}};
    endtask

    task automatic fill_tiles;
        integer m;
        integer n;
        for (m = 0; m < macroblocks; m = m + 1) begin
            if (m >= 2) begin
                wait (pass_checked[m - 2]);
            end
            for (n = 0; n < 64; n = n + 1) begin
                if (($random(seed) & 3) == 0) begin
                    repeat (1 + ($random(seed) & 3)) step();
                end
                send_beat(m[0], n, tiles[64 * m + n]);
            end
            tile_loaded[m] = 1'b1;
        end
    endtask

    // passes
    integer case_index = -1;
    integer case_passes;
    integer case_min;
    integer case_max;
    integer case_sum;
    integer fetch_min;
    integer fetch_max;
    integer fetch_sum;

    task automatic report_case;
        if (case_index >= 0) begin
            $display("case %-15s width %0d: %0d passes, start to done %0d..%0d (mean %0.1f), fetch %0d..%0d (mean %0.1f) cycles",
                     names[case_index], ROW_WIDTH, case_passes, case_min, case_max,
                     real'(case_sum) / case_passes, fetch_min, fetch_max, real'(fetch_sum) / case_passes);
        end
    endtask

    task automatic run_pass(input integer m);
        reg [199:0] setup;
        reg         buffer;
        integer     w;
        integer     cycles;
        integer     fetch_cycles;
        reg [39:0]  expected;

        setup = passes[m];
        buffer = m[0];
        wait (tile_loaded[m]);

        // current macroblock, spare words poisoned
        for (w = 0; w < 32; w = w + 1) begin
            cur_memory[{buffer, 1'b0, w[4:0]}] = currents[32 * m + w];
            cur_memory[{buffer, 1'b1, w[4:0]}] = 64'hdead_beef_0bad_f00d;
            spare_writes[{buffer, w[4:0]}] = 0;
        end

        repeat ($random(seed) & 3) step();
        @(negedge clk);
        while (!idle) @(negedge clk);
        step();

        start <= 1'b1;
        start_buf <= buffer;
        pic_first <= setup[0];
        row_first <= setup[1];
        tile_x <= setup[13:2];
        tile_y <= setup[25:14];
        warp_points <= setup[27:26];
        log2_w <= setup[31:28];
        log2_h <= setup[35:32];
        rounding <= setup[36];
        warp_du0 <= setup[52:37];
        warp_dv0 <= setup[68:53];
        warp_du1 <= setup[84:69];
        warp_dv1 <= setup[100:85];
        warp_du2 <= setup[116:101];
        warp_dv2 <= setup[132:117];
        pass_buffer <= buffer;
        pass_running <= 1'b1;
        fetch_first = -1;
        fetch_last = -1;
        @(negedge clk);
        start_cycle = cycle;
        step();

        // the unit keeps what it needs, so the inputs may change now
        start <= 1'b0;
        start_buf <= ~buffer;
        pic_first <= $random(seed);
        row_first <= $random(seed);
        tile_x <= $random(seed);
        tile_y <= $random(seed);
        rounding <= $random(seed);
        warp_points <= $random(seed);
        log2_w <= $random(seed);
        log2_h <= $random(seed);
        warp_du0 <= $random(seed);
        warp_dv0 <= $random(seed);
        warp_du1 <= $random(seed);
        warp_dv1 <= $random(seed);
        warp_du2 <= $random(seed);
        warp_dv2 <= $random(seed);

        forever begin
            @(negedge clk);
            if (done) begin
                break;
            end
            if (cycle - start_cycle > 2000) begin
                $fatal(1, "macroblock %0d: no done after 2000 cycles", m);
            end
        end
        cycles = cycle - start_cycle;
        fetch_cycles = fetch_last - fetch_first + 1;

        expected = results[m];
        if (sad !== expected[15:0]) begin
            fail($sformatf("macroblock %0d: sad %0d, expected %0d", m, sad, expected[15:0]));
        end
        if (average !== expected[35:16]) begin
            fail($sformatf("macroblock %0d: average %h, expected %h", m, average, expected[35:16]));
        end
        if (outside !== expected[36]) begin
            fail($sformatf("macroblock %0d: outside %0d, expected %0d", m, outside, expected[36]));
        end
        step();
        pass_running <= 1'b0;

        for (w = 0; w < 32; w = w + 1) begin
            if (spare_writes[{buffer, w[4:0]}] != 1) begin
                fail($sformatf("macroblock %0d: spare word %0d written %0d times", m, w,
                               spare_writes[{buffer, w[4:0]}]));
            end
            if (cur_memory[{buffer, 1'b1, w[4:0]}] !== spares[32 * m + w]) begin
                fail($sformatf("macroblock %0d: spare word %0d is %h, expected %h", m, w,
                               cur_memory[{buffer, 1'b1, w[4:0]}], spares[32 * m + w]));
            end
        end

        if (setup[199:192] != case_index) begin
            report_case();
            case_index = setup[199:192];
            case_passes = 0;
            case_min = 1 << 30;
            case_max = 0;
            case_sum = 0;
            fetch_min = 1 << 30;
            fetch_max = 0;
            fetch_sum = 0;
        end
        case_passes = case_passes + 1;
        case_sum = case_sum + cycles;
        case_min = (cycles < case_min) ? cycles : case_min;
        case_max = (cycles > case_max) ? cycles : case_max;
        fetch_sum = fetch_sum + fetch_cycles;
        fetch_min = (fetch_cycles < fetch_min) ? fetch_cycles : fetch_min;
        fetch_max = (fetch_cycles > fetch_max) ? fetch_cycles : fetch_max;
        pass_checked[m] = 1'b1;
    endtask

    task automatic run_passes;
        integer m;
        for (m = 0; m < macroblocks; m = m + 1) begin
            run_pass(m);
        end
        report_case();
    endtask

    // Tile store alone: a beat waits while reads hit its buffer, goes on while
    // they hit the other, and every word lands at 8 (y / 2) + x / 8.
    task automatic check_tile_store;
        integer n;
        integer w;
        integer blocked;
        integer taken;
        reg [63:0] even_expected;
        reg [63:0] odd_expected;

        bench_reads <= 1'b1;
        blocked = 0;
        taken = 0;
        fork
            begin
                for (n = 0; n < 64; n = n + 1) begin
                    send_beat(1'b0, n, tiles[64 * 5 + n]);
                end
            end
            begin
                bench_rd_en <= 1'b1;
                bench_rd_buf <= 1'b0;
                repeat (12) begin
                    @(negedge clk);
                    blocked = blocked + (tile_valid & tile_ready);
                end
                step();
                bench_rd_buf <= 1'b1;
                repeat (12) begin
                    @(negedge clk);
                    taken = taken + (tile_valid & tile_ready);
                end
                step();
                bench_rd_en <= 1'b0;
            end
        join
        if (blocked != 0) begin
            fail($sformatf("tile store took %0d beats while reads hit their buffer", blocked));
        end
        if (taken < 5) begin
            fail($sformatf("tile store took %0d beats while reads hit the other buffer", taken));
        end

        for (w = 0; w < 128 + 3; w = w + 1) begin
            step();
            bench_rd_en <= w < 128;
            bench_rd_buf <= 1'b0;
            bench_rd_word <= w[6:0];
            if (w >= 3) begin
                @(negedge clk);
                n = 4 * ((w - 3) / 8) + ((w - 3) % 8) / 2;
                even_expected = tiles[64 * 5 + n][64 * ((w - 3) % 2) +: 64];
                odd_expected = tiles[64 * 5 + n][128 + 64 * ((w - 3) % 2) +: 64];
                if (rd_even_data !== even_expected | rd_odd_data !== odd_expected) begin
                    fail($sformatf("tile store word %0d reads %h %h", w - 3, rd_even_data, rd_odd_data));
                end
            end
        end
        step();
        bench_rd_en <= 1'b0;
        bench_reads <= 1'b0;
    endtask

    initial begin
        string directory;
        integer names_file;
        integer m;

        if (!$value$plusargs("cases=%s", directory)) begin
            directory = "cases";
        end
        void'($value$plusargs("seed=%d", seed));
        $readmemh({directory, "/passes.hex"}, passes);
        $readmemh({directory, "/tiles.hex"}, tiles);
        $readmemh({directory, "/cur.hex"}, currents);
        $readmemh({directory, "/spare.hex"}, spares);
        $readmemh({directory, "/results.hex"}, results);
        $readmemh({directory, "/count.hex"}, counts);
        macroblocks = counts[0];
        names_file = $fopen({directory, "/names.txt"}, "r");
        for (m = 0; m < 32; m = m + 1) begin
            names[m] = "";
            if (names_file != 0 && !$feof(names_file)) begin
                void'($fscanf(names_file, "%s\n", names[m]));
            end
        end
        for (m = 0; m < MAX_MB; m = m + 1) begin
            tile_loaded[m] = 1'b0;
            pass_checked[m] = 1'b0;
        end

        repeat (4) step();
        rst <= 1'b0;
        repeat (2) step();

        fork
            fill_tiles();
            run_passes();
        join

        check_tile_store();

        if (done_count != macroblocks) begin
            fail($sformatf("%0d done pulses for %0d passes", done_count, macroblocks));
        end

        $display("%0d lane releases checked against the pairs read", releases);
        $display("%0d macroblocks, width %0d: %0d errors", macroblocks, ROW_WIDTH, errors);
        if (errors != 0) begin
            $display("0 passed, 1 failed");
            $fatal(1, "warp unit bench failed");
        end
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
