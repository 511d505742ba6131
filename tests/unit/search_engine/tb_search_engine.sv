// Unit testbench of the search engine against the reference model's results
`timescale 1ns / 1ps

module tb;

    parameter integer ROW_WIDTH = 8;

    localparam integer MAX_SCENES = 64;
    localparam integer MAX_PASSES = 4096;
    localparam integer TIMEOUT = 2000000;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // engine ports
    logic         pass_valid;
    logic         pass_ready;
    logic [2:0]   pass_part;
    logic [1:0]   pass_step;
    logic [19:0]  pass_center;
    logic [6:0]   pass_column;
    logic         pass_buf;
    logic         pass_rounding;
    logic         win_rd_en;
    logic [3:0]   win_rd_group;
    logic [6:0]   win_rd_row;
    logic [255:0] win_rd_row0;
    logic [255:0] win_rd_row1;
    logic         cur_rd_en;
    logic         cur_rd_buf;
    logic [4:0]   cur_rd_word;
    logic [63:0]  cur_rd_data;
    logic         pred_wr_en;
    logic         pred_wr_buf;
    logic [4:0]   pred_wr_word;
    logic [63:0]  pred_wr_data;
    logic         res_valid;
    logic [2:0]   res_part;
    logic [1:0]   res_step;
    logic [19:0]  res_center;
    logic [143:0] res_sad;
    logic [3:0]   res_best;
    logic         busy;

    // NETLIST: a synthesized engine, which has no parameters left
`ifdef NETLIST
    me_search_engine dut (
`else
    me_search_engine #(
        .ROW_WIDTH (ROW_WIDTH)
    ) dut (
`endif
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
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
        .cur_rd_buf    (cur_rd_buf),
        .cur_rd_word   (cur_rd_word),
        .cur_rd_data   (cur_rd_data),
        .pred_wr_en    (pred_wr_en),
        .pred_wr_buf   (pred_wr_buf),
        .pred_wr_word  (pred_wr_word),
        .pred_wr_data  (pred_wr_data),
        .res_valid     (res_valid),
        .res_part      (res_part),
        .res_step      (res_step),
        .res_center    (res_center),
        .res_sad       (res_sad),
        .res_best      (res_best),
        .busy          (busy)
    );

    // test files
    logic [1023:0] window_rows [0:MAX_SCENES*128-1];
    logic [63:0]   cur_words [0:MAX_SCENES*64-1];
    logic [63:0]   passes [0:MAX_PASSES-1];
    logic [147:0]  results [0:MAX_PASSES-1];
    logic [63:0]   pred [0:MAX_PASSES*33-1];
    logic [31:0]   counts [0:1];

    integer scene_count;
    integer pass_count;
    integer write_total;
    integer write_owner [0:MAX_PASSES*32-1];
    string  dir;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            dir = ".";
        end
        $readmemh({dir, "/counts.hex"}, counts);
        scene_count = counts[0];
        pass_count = counts[1];
        if (scene_count > MAX_SCENES || pass_count > MAX_PASSES || pass_count < 1) begin
            $fatal(1, "bad counts: %0d scenes, %0d passes", scene_count, pass_count);
        end
        $readmemh({dir, "/window.hex"}, window_rows, 0, scene_count * 128 - 1);
        $readmemh({dir, "/cur.hex"}, cur_words, 0, scene_count * 64 - 1);
        $readmemh({dir, "/passes.hex"}, passes, 0, pass_count - 1);
        $readmemh({dir, "/results.hex"}, results, 0, pass_count - 1);
        $readmemh({dir, "/pred.hex"}, pred, 0, pass_count * 33 - 1);

        // owner of each spare-word write, in pass order
        write_total = 0;
        for (int p = 0; p < pass_count; p++) begin
            for (int w = 0; w < 32; w++) begin
                if (pred[33 * p][w]) begin
                    write_owner[write_total] = p;
                    write_total++;
                end
            end
        end
    end

    integer cycle = 0;
    integer scene = 0;
    integer results_seen = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Window store: a read lands three cycles after the request, and the read
    // registers hold noise in other cycles, so a stage that samples early or
    // late sees wrong samples. The current buffer below does the same.
    function automatic logic [255:0] gather(integer row, integer group);
        logic [1023:0] line;
        logic [255:0] samples;
        line = window_rows[scene * 128 + (row % 128)];
        for (int i = 0; i < 32; i++) begin
            samples[8*i +: 8] = line[8*((8 * group + i) % 128) +: 8];
        end
        return samples;
    endfunction

    function automatic logic [255:0] noise256();
        logic [255:0] value;
        for (int i = 0; i < 8; i++) begin
            value[32*i +: 32] = $urandom;
        end
        return value;
    endfunction

    logic       window_a_en;
    logic       window_b_en;
    logic [3:0] window_a_group;
    logic [3:0] window_b_group;
    logic [6:0] window_a_row;
    logic [6:0] window_b_row;
    integer     window_reads = 0;

    always @(posedge clk) begin
        window_a_en <= win_rd_en & ~rst;
        window_a_group <= win_rd_group;
        window_a_row <= win_rd_row;
        window_b_en <= window_a_en;
        window_b_group <= window_a_group;
        window_b_row <= window_a_row;
        if (window_b_en) begin
            win_rd_row0 <= gather(window_b_row, window_b_group);
            win_rd_row1 <= gather(window_b_row + 1, window_b_group);
        end else begin
            win_rd_row0 <= noise256();
            win_rd_row1 <= noise256();
        end
        if (win_rd_en & ~rst) begin
            window_reads <= window_reads + 1;
        end
    end

    // current macroblock buffer and spare words
    logic        cur_a_en;
    logic        cur_b_en;
    logic        cur_a_buf;
    logic        cur_b_buf;
    logic [4:0]  cur_a_word;
    logic [4:0]  cur_b_word;
    // Spare-word writes are kept per pass, since a later prediction pass can
    // write the same words before this pass's result comes out.
    logic [63:0] owned [0:MAX_PASSES*32-1];
    logic [31:0] owned_mask [0:MAX_PASSES-1];
    integer      conflicts = 0;
    integer      writes = 0;

    initial begin
        for (int p = 0; p < MAX_PASSES; p++) begin
            owned_mask[p] = 32'd0;
        end
    end

    always @(posedge clk) begin
        cur_a_en <= cur_rd_en & ~rst;
        cur_a_buf <= cur_rd_buf;
        cur_a_word <= cur_rd_word;
        cur_b_en <= cur_a_en;
        cur_b_buf <= cur_a_buf;
        cur_b_word <= cur_a_word;
        if (cur_b_en) begin
            cur_rd_data <= cur_words[scene * 64 + cur_b_buf * 32 + cur_b_word];
        end else begin
            cur_rd_data <= {$urandom, $urandom};
        end
        if (pred_wr_en & ~rst) begin
            if (writes >= write_total) begin
                $display("ERROR: cycle %0d: spare-word write beyond the expected ones", cycle);
                conflicts <= conflicts + 1;
            end else begin
                integer owner;
                owner = write_owner[writes];
                if (owned_mask[owner][pred_wr_word] || pred_wr_buf !== passes[owner][32]) begin
                    $display("ERROR: cycle %0d: write of word %0d, buffer %0d, repeated or into the wrong buffer",
                             cycle, pred_wr_word, pred_wr_buf);
                    conflicts <= conflicts + 1;
                end
                owned[32 * owner + pred_wr_word] <= pred_wr_data;
                owned_mask[owner][pred_wr_word] <= 1'b1;
            end
            writes <= writes + 1;
        end
        if (!rst && cur_rd_en && pred_wr_en && cur_rd_buf == pred_wr_buf) begin
            $display("ERROR: cycle %0d: read and write of buffer %0d in one cycle", cycle, cur_rd_buf);
            conflicts <= conflicts + 1;
        end
    end

    // pass driver
    integer sent = 0;
    integer gap_left = 0;
    integer accept_cycle [0:MAX_PASSES-1];
    integer expected_reads = 0;

    typedef enum {LOAD, SCENE, GAP, OFFER, DONE} driver_state_t;
    driver_state_t driver_state = LOAD;

    function automatic integer pass_scene(integer index);
        return passes[index][49:42];
    endfunction

    function automatic integer pass_reads(integer index);
        integer part;
        integer width;
        integer height;
        part = passes[index][2:0];
        width = (part >= 1 && part <= 4) ? 8 : 16;
        height = (part == 0) ? 16 : 8;
        return (width / ROW_WIDTH) * (height + 2);
    endfunction

    task automatic present(integer index);
        pass_valid <= 1'b1;
        pass_part <= passes[index][2:0];
        pass_step <= passes[index][4:3];
        pass_center <= passes[index][24:5];
        pass_column <= passes[index][31:25];
        pass_buf <= passes[index][32];
        pass_rounding <= passes[index][33];
    endtask

    always @(posedge clk) begin
        if (rst) begin
            pass_valid <= 1'b0;
            pass_part <= 3'd0;
            pass_step <= 2'd0;
            pass_center <= 20'd0;
            pass_column <= 7'd0;
            pass_buf <= 1'b0;
            pass_rounding <= 1'b0;
        end else begin
            case (driver_state)
                LOAD: begin
                    if (sent == pass_count) begin
                        driver_state <= DONE;
                    end else if (pass_scene(sent) != scene) begin
                        driver_state <= SCENE;
                    end else begin
                        gap_left <= passes[sent][41:34];
                        driver_state <= GAP;
                    end
                end
                SCENE: begin
                    // a new window and macroblocks only once the engine is idle
                    if (results_seen == sent && !busy) begin
                        scene <= pass_scene(sent);
                        driver_state <= LOAD;
                    end
                end
                GAP: begin
                    if (gap_left == 0) begin
                        present(sent);
                        driver_state <= OFFER;
                    end else begin
                        gap_left <= gap_left - 1;
                    end
                end
                OFFER: begin
                    if (pass_ready) begin
                        accept_cycle[sent] <= cycle;
                        expected_reads <= expected_reads + pass_reads(sent);
                        sent <= sent + 1;
                        if (sent + 1 < pass_count && pass_scene(sent + 1) == scene && passes[sent+1][41:34] == 0) begin
                            present(sent + 1);
                        end else begin
                            pass_valid <= 1'b0;
                            driver_state <= LOAD;
                        end
                    end
                end
                default: begin
                    pass_valid <= 1'b0;
                end
            endcase
        end
    end

    // result monitor
    integer latency_min [0:6];
    integer latency_max [0:6];
    integer predict_checked = 0;
    integer words_checked = 0;
    integer ties = 0;
    integer failed = 0;
    integer scene_first = 0;

    initial begin
        for (int p = 0; p < 7; p++) begin
            latency_min[p] = 1 << 30;
            latency_max[p] = 0;
        end
    end

    task automatic fail(string what);
        if (errors < 20) begin
            $display("ERROR: pass %0d (part %0d step %0d): %s", results_seen, passes[results_seen][2:0],
                   passes[results_seen][4:3], what);
        end
        errors++;
    endtask

    always @(posedge clk) begin
        if (!rst && res_valid) begin
            if (results_seen >= pass_count) begin
                fail("result without a pass");
            end else begin
                logic [63:0] word;
                logic [147:0] want;
                logic [31:0] mask;
                integer part;
                integer latency;
                integer earlier;
                earlier = errors;
                word = passes[results_seen];
                want = results[results_seen];
                part = word[2:0];
                if (res_part !== word[2:0] || res_step !== word[4:3] || res_center !== word[24:5]) begin
                    fail($sformatf("part/step/centre %0d/%0d/%h, expected %0d/%0d/%h", res_part, res_step,
                                   res_center, word[2:0], word[4:3], word[24:5]));
                end
                for (int i = 0; i < 9; i++) begin
                    if (res_sad[16*i +: 16] !== want[16*i +: 16]) begin
                        fail($sformatf("SAD %0d is %0d, expected %0d", i, res_sad[16*i +: 16], want[16*i +: 16]));
                    end
                end
                if (res_best !== want[147:144]) begin
                    fail($sformatf("best %0d, expected %0d", res_best, want[147:144]));
                end
                for (int i = 0; i < 9; i++) begin
                    if (i != want[147:144] && want[16*i +: 16] == want[16*want[147:144] +: 16]) begin
                        ties++;
                        break;
                    end
                end

                // spare words: exactly the partition's, written by this pass
                mask = pred[33 * results_seen][31:0];
                if (owned_mask[results_seen] !== mask) begin
                    fail($sformatf("spare words %h written, expected %h", owned_mask[results_seen], mask));
                end
                for (int w = 0; w < 32; w++) begin
                    if (mask[w]) begin
                        words_checked++;
                        if (owned[32 * results_seen + w] !== pred[33 * results_seen + 1 + w]) begin
                            fail($sformatf("spare word %0d is %h, expected %h", w, owned[32 * results_seen + w],
                                           pred[33 * results_seen + 1 + w]));
                        end
                    end
                end
                if (mask != 0) begin
                    predict_checked++;
                end

                if (errors != earlier) begin
                    failed++;
                end

                if (results_seen + 1 == pass_count || pass_scene(results_seen + 1) != pass_scene(results_seen)) begin
                    $display("scene %0d: %0d cycles from the first issue to the last result", pass_scene(results_seen),
                             cycle - accept_cycle[scene_first]);
                    scene_first = results_seen + 1;
                end

                latency = cycle - accept_cycle[results_seen];
                if (latency < latency_min[part]) latency_min[part] = latency;
                if (latency > latency_max[part]) latency_max[part] = latency;
            end
            results_seen <= results_seen + 1;
        end
    end

    // run
    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        wait (results_seen == pass_count || cycle > TIMEOUT);
        repeat (200) @(posedge clk);
        if (results_seen != pass_count) begin
            $display("ERROR: %0d of %0d results after %0d cycles", results_seen, pass_count, cycle);
            errors++;
        end
        if (busy !== 1'b0) begin
            $display("ERROR: engine still busy when idle");
            errors++;
        end
`ifndef NETLIST
        if (dut.pipe_enable !== 1'b0) begin
            $display("ERROR: engine pipeline still clocked when idle");
            errors++;
        end
`endif
        if (writes != write_total) begin
            $display("ERROR: %0d spare-word writes, expected %0d", writes, write_total);
            errors++;
        end
        if (window_reads != expected_reads) begin
            $display("ERROR: %0d window reads, expected %0d", window_reads, expected_reads);
            errors++;
        end
        for (int p = 0; p < 7; p++) begin
            if (latency_max[p] > 0) begin
                $display("latency part %0d: %0d to %0d cycles from issue to result", p, latency_min[p], latency_max[p]);
            end
        end
        $display("ROW_WIDTH %0d: %0d passes in %0d cycles, %0d window reads, %0d prediction passes (%0d words), %0d results with ties",
                 ROW_WIDTH, pass_count, cycle, window_reads, predict_checked, words_checked, ties);
        errors += conflicts;
        $display("%0d passed, %0d failed", pass_count - failed, failed);
        if (errors != 0) begin
            $fatal(1, "search engine bench: %0d errors", errors);
        end
        $finish;
    end

endmodule
