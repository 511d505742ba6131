// Unit bench of me_decision against the reference model's records
`timescale 1ns / 1ps

module tb;

    localparam MAX_BLOCKS = 2048;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.45 clk = ~clk;

    reg          mb_start = 1'b0;
    reg          row_first = 1'b0;
    reg          above_valid = 1'b0;
    reg          above_right_valid = 1'b0;
    reg  [19:0]  above_b2 = 20'd0;
    reg  [19:0]  above_b3 = 20'd0;
    reg  [19:0]  above_right_b2 = 20'd0;
    reg  [7:0]   lambda = 8'd0;
    reg  [2:0]   f_code = 3'd0;
    reg  [1:0]   pic_id = 2'd0;
    reg  [11:0]  mb_index = 12'd0;
    reg          quarter_valid = 1'b0;
    reg  [2:0]   quarter_part = 3'd0;
    reg  [19:0]  quarter_center = 20'd0;
    reg  [143:0] quarter_sad = 144'd0;
    reg          gmc_valid = 1'b0;
    reg  [15:0]  gmc_sad = 16'd0;
    reg  [19:0]  gmc_average = 20'd0;
    wire         record_valid;
    wire [255:0] record;

    me_decision dut (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .mb_start          (mb_start),
        .row_first         (row_first),
        .above_valid       (above_valid),
        .above_right_valid (above_right_valid),
        .above_b2          (above_b2),
        .above_b3          (above_b3),
        .above_right_b2    (above_right_b2),
        .lambda            (lambda),
        .f_code            (f_code),
        .pic_id            (pic_id),
        .mb_index          (mb_index),
        .quarter_valid     (quarter_valid),
        .quarter_part      (quarter_part),
        .quarter_center    (quarter_center),
        .quarter_sad       (quarter_sad),
        .gmc_valid         (gmc_valid),
        .gmc_sad           (gmc_sad),
        .gmc_average       (gmc_average),
        .record_valid      (record_valid),
        .record            (record)
    );

    // Cases
    reg [111:0] ctx_mem [0:MAX_BLOCKS - 1];
    reg [175:0] res_mem [0:7 * MAX_BLOCKS - 1];
    reg [35:0]  gmc_mem [0:MAX_BLOCKS - 1];
    reg [255:0] exp_mem [0:MAX_BLOCKS - 1];
    reg [31:0]  count_mem [0:0];
    string      data;
    integer     blocks;

    initial begin
        if (!$value$plusargs("data=%s", data)) begin
            data = ".";
        end
        $readmemh({data, "/ctx.hex"}, ctx_mem);
        $readmemh({data, "/res.hex"}, res_mem);
        $readmemh({data, "/gmc.hex"}, gmc_mem);
        $readmemh({data, "/exp.hex"}, exp_mem);
        $readmemh({data, "/count.hex"}, count_mem);
        blocks = count_mem[0];
    end

    // Cycle count and the cycle of each mb_start
    integer cycle = 0;
    integer start_cycle [0:MAX_BLOCKS - 1];
    integer last_gmc_cycle = -1;
    integer last_quarter_cycle [0:MAX_BLOCKS - 1];
    reg     spaced [0:MAX_BLOCKS - 1];
    integer gmc_cycle [0:MAX_BLOCKS - 1];
    integer records = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Macroblock starts and quarter results, driven between edges
    integer block;
    integer result;
    integer wait_cycles;
    reg [111:0] ctx;
    reg         after_cut;
    reg [175:0] res;

    initial begin
        for (block = 0; block < MAX_BLOCKS; block = block + 1) begin
            start_cycle[block] = -1;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        after_cut = 1'b0;
        for (block = 0; block < blocks; block = block + 1) begin
            ctx = ctx_mem[block];
            if (block > 0 && !after_cut) begin
                while (!record_valid) begin
                    @(negedge clk);
                end
            end
            for (wait_cycles = 0; wait_cycles < ctx[95:88]; wait_cycles = wait_cycles + 1) begin
                @(negedge clk);
            end
            mb_start = 1'b1;
            row_first = ctx[0];
            above_valid = ctx[1];
            above_right_valid = ctx[2];
            above_b2 = ctx[22:3];
            above_b3 = ctx[42:23];
            above_right_b2 = ctx[62:43];
            lambda = ctx[70:63];
            f_code = ctx[73:71];
            pic_id = ctx[75:74];
            mb_index = ctx[87:76];
            start_cycle[block] = cycle;
            spaced[block] = 1'b1;
            @(negedge clk);
            mb_start = 1'b0;
            row_first = 1'bx;
            above_b2 = 20'bx;
            lambda = 8'bx;
            for (result = 0; result < 7; result = result + 1) begin
                res = res_mem[7 * block + result];
                if (result > 0 && res[174:167] < 6) begin
                    spaced[block] = 1'b0;
                end
                for (wait_cycles = 1; wait_cycles < res[174:167]; wait_cycles = wait_cycles + 1) begin
                    @(negedge clk);
                end
                quarter_valid = 1'b1;
                quarter_part = res[166:164];
                quarter_center = res[163:144];
                quarter_sad = res[143:0];
                last_quarter_cycle[block] = cycle;
                @(negedge clk);
                quarter_valid = 1'b0;
                quarter_sad = 144'bx;
                if (result + 1 == ctx[108:105]) begin
                    // core reset in mid-macroblock
                    rst = 1'b1;
                    repeat (3) @(negedge clk);
                    rst = 1'b0;
                    result = 7;
                end
            end
            after_cut = ctx[108:105] != 0;
        end
    end

    // GMC results, anchored at this macroblock's start or the one before
    integer gmc_block;
    integer anchor;

    initial begin
        @(negedge clk);
        while (rst) begin
            @(negedge clk);
        end
        for (gmc_block = 0; gmc_block < blocks; gmc_block = gmc_block + 1) begin
            anchor = (ctx_mem[gmc_block][96] && gmc_block > 0) ? gmc_block - 1 : gmc_block;
            while (start_cycle[anchor] < 0 || cycle < start_cycle[anchor] + ctx_mem[gmc_block][104:97]
                   || cycle <= last_gmc_cycle) begin
                @(negedge clk);
            end
            gmc_valid = 1'b1;
            gmc_sad = gmc_mem[gmc_block][15:0];
            gmc_average = gmc_mem[gmc_block][35:16];
            gmc_cycle[gmc_block] = cycle;
            last_gmc_cycle = cycle;
            @(negedge clk);
            gmc_valid = 1'b0;
            gmc_sad = 16'bx;
        end
    end

    // Records against the model
    integer latency_min = 1000;
    integer latency_max = 0;
    integer quarter_min = 1000;
    integer quarter_max = 0;
    integer quarter_count = 0;
    integer ready_cycle;

    integer expect_block = 0;

    always @(negedge clk) begin
        if (!rst && record_valid) begin
            while (expect_block < blocks && ctx_mem[expect_block][108:105] != 0) begin
                expect_block = expect_block + 1;
            end
            if (expect_block >= blocks) begin
                $display("ERROR: record %0d beyond the %0d macroblocks", records, blocks);
                errors = errors + 1;
            end else begin
                if (record !== exp_mem[expect_block]) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("ERROR: macroblock %0d record\n  got      %064h\n  expected %064h",
                                 expect_block, record, exp_mem[expect_block]);
                    end
                end
                ready_cycle = last_quarter_cycle[expect_block] > gmc_cycle[expect_block]
                            ? last_quarter_cycle[expect_block] : gmc_cycle[expect_block];
                if (cycle - ready_cycle < latency_min) begin
                    latency_min = cycle - ready_cycle;
                end
                if (cycle - ready_cycle > latency_max) begin
                    latency_max = cycle - ready_cycle;
                end
                if (spaced[expect_block] && gmc_cycle[expect_block] < last_quarter_cycle[expect_block]) begin
                    quarter_count = quarter_count + 1;
                    if (cycle - ready_cycle < quarter_min) quarter_min = cycle - ready_cycle;
                    if (cycle - ready_cycle > quarter_max) quarter_max = cycle - ready_cycle;
                end
                expect_block = expect_block + 1;
            end
            records = records + 1;
        end
    end

    // Four-vector loop, timed from the decided vector register to the rate term register
    integer edge_count = 0;
    integer decided_edge [0:4];
    integer slot_edge [0:4];
    integer part;
    integer loop_cycles;
    integer loop_min = 1000;
    integer loop_max = 0;
    integer direct_min = 1000;
    integer direct_max = 0;
    integer direct_count = 0;
    integer loop_count = 0;

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        if (mb_start) begin
            for (part = 0; part < 5; part = part + 1) begin
                decided_edge[part] = -1;
                slot_edge[part] = -1;
            end
        end
        if (quarter_valid && quarter_part >= 1 && quarter_part <= 4) begin
            slot_edge[quarter_part] = edge_count;
        end
        if (dut.j_valid && dut.j_part >= 1 && dut.j_part <= 4) begin
            decided_edge[dut.j_part] = edge_count;
        end
        if (dut.l_valid && dut.l_part >= 2 && dut.l_part <= 4) begin
            loop_cycles = edge_count - (decided_edge[dut.l_part - 1] > slot_edge[dut.l_part]
                                            ? decided_edge[dut.l_part - 1] : slot_edge[dut.l_part]);
            loop_count = loop_count + 1;
            if (loop_cycles < loop_min) loop_min = loop_cycles;
            if (loop_cycles > loop_max) loop_max = loop_cycles;
            if (slot_edge[dut.l_part] <= decided_edge[dut.l_part - 1]) begin
                direct_count = direct_count + 1;
                if (loop_cycles < direct_min) direct_min = loop_cycles;
                if (loop_cycles > direct_max) direct_max = loop_cycles;
            end
        end
    end

    // End of run
    integer cut_blocks;
    integer block_count;

    initial begin
        wait (blocks > 0);
        cut_blocks = 0;
        for (block_count = 0; block_count < blocks; block_count = block_count + 1) begin
            if (ctx_mem[block_count][108:105] != 0) begin
                cut_blocks = cut_blocks + 1;
            end
        end
        while (records < blocks - cut_blocks && cycle < 200 * blocks + 1000) begin
            @(negedge clk);
        end
        repeat (20) @(negedge clk);
        if (records != blocks - cut_blocks) begin
            $display("ERROR: %0d records for %0d macroblocks, %0d of them cut by a reset",
                     records, blocks, cut_blocks);
            errors = errors + 1;
        end
        $display("records %0d, latency from the last input to record_valid %0d to %0d cycles",
                 records, latency_min, latency_max);
        $display("last quarter result to record_valid, results 6 or more cycles apart: %0d to %0d cycles over %0d",
                 quarter_min, quarter_max, quarter_count);
        $display("rate loop %0d to %0d cycles over %0d blocks; from the decided vector itself %0d to %0d cycles over %0d",
                 loop_min, loop_max, loop_count, direct_min, direct_max, direct_count);
        if (errors == 0) begin
            $display("PASS decision: %0d macroblocks, %0d of them cut by a core reset", blocks, cut_blocks);
            $finish;
        end else begin
            $fatal(1, "FAIL decision: %0d errors", errors);
        end
    end

endmodule
