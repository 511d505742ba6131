// Unit bench of me_control_regs and me_shadow_regs with an AXI4-Lite master
`timescale 1ns / 1ps

module tb;

    parameter ROW_WIDTH = 8;

    localparam [11:0] ADDR_ID = 12'h000;
    localparam [11:0] ADDR_COMMIT = 12'h004;
    localparam [11:0] ADDR_STATUS = 12'h008;
    localparam [11:0] ADDR_CONFIG = 12'h00C;
    localparam [11:0] ADDR_PICTURE = 12'h010;
    localparam [11:0] ADDR_LAMBDA = 12'h014;
    localparam [11:0] ADDR_WARP0_DU = 12'h020;

    // Clocks: ctl_clk is clk through the clock gate, enabled every other cycle
    reg clk = 1'b0;
    reg ctl_clk_en = 1'b0;
    wire ctl_clk;

    always #0.45 clk = ~clk;

    always @(posedge clk) begin
        ctl_clk_en <= ~ctl_clk_en;
    end

    me_clock_gate u_ctl_gate (
        .clk         (clk),
        .enable      (ctl_clk_en),
        .test_enable (1'b0),
        .gated_clk   (ctl_clk)
    );

    reg rst = 1'b1;
    reg ctl_rst = 1'b1;

    // AXI4-Lite
    reg         awvalid = 1'b0;
    wire        awready;
    reg  [11:0] awaddr = 12'd0;
    reg         wvalid = 1'b0;
    wire        wready;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    wire        bvalid;
    reg         bready = 1'b0;
    wire [1:0]  bresp;
    reg         arvalid = 1'b0;
    wire        arready;
    reg  [11:0] araddr = 12'd0;
    wire        rvalid;
    reg         rready = 1'b0;
    wire [31:0] rdata;
    wire [1:0]  rresp;

    // Between the two units
    wire [13:0] set_picture;
    wire [7:0]  set_lambda;
    wire [95:0] set_warp;
    wire        commit;
    wire        take;
    wire        outside_clear;
    wire        tile_outside;

    // Core side
    reg         copy = 1'b0;
    reg         outside = 1'b0;
    reg         wait_commit = 1'b0;
    wire        shadow_valid;
    wire        rounding;
    wire [2:0]  f_code;
    wire [1:0]  warp_points;
    wire [3:0]  log2_w;
    wire [3:0]  log2_h;
    wire [7:0]  lambda;
    wire [15:0] warp_du0;
    wire [15:0] warp_dv0;
    wire [15:0] warp_du1;
    wire [15:0] warp_dv1;
    wire [15:0] warp_du2;
    wire [15:0] warp_dv2;

    me_control_regs #(
        .ROW_WIDTH (ROW_WIDTH)
    ) dut_regs (
        .ctl_clk       (ctl_clk),
        .ctl_rst       (ctl_rst),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_awaddr  (awaddr),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (wstrb),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_bresp   (bresp),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_araddr  (araddr),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .set_picture   (set_picture),
        .set_lambda    (set_lambda),
        .set_warp      (set_warp),
        .commit        (commit),
        .take          (take),
        .wait_commit   (wait_commit),
        .tile_outside  (tile_outside),
        .outside_clear (outside_clear)
    );

    me_shadow_regs dut_shadow (
        .clk           (clk),
        .rst           (rst),
        .copy          (copy),
        .set_picture   (set_picture),
        .set_lambda    (set_lambda),
        .set_warp      (set_warp),
        .ctl_clk_en    (ctl_clk_en),
        .take          (take),
        .shadow_valid  (shadow_valid),
        .outside       (outside),
        .outside_clear (outside_clear),
        .tile_outside  (tile_outside),
        .rounding      (rounding),
        .f_code        (f_code),
        .warp_points   (warp_points),
        .log2_w        (log2_w),
        .log2_h        (log2_h),
        .lambda        (lambda),
        .warp_du0      (warp_du0),
        .warp_dv0      (warp_dv0),
        .warp_du1      (warp_du1),
        .warp_dv1      (warp_dv1),
        .warp_du2      (warp_du2),
        .warp_dv2      (warp_dv2)
    );

    // ------------------------------------------------------------------
    // Checks

    integer checks = 0;
    integer errors = 0;

    task automatic check(input bit condition, input string what);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR at %0t: %s", $time, what);
        end
    endtask

    task automatic expect_word(input [31:0] got, input [31:0] expected, input string what);
        check(got === expected, $sformatf("%s: read %08h, expected %08h", what, got, expected));
    endtask

    // ------------------------------------------------------------------
    // Edge monitors. Control edges are counted; the core notes the control
    // edge count at its own edges so both sides can be compared.

    integer ctl_edge = 0;
    integer take_edges = 0;
    integer take_edge = -1;
    integer write_edge = -1;
    integer write_word = -1;
    integer read_edge = -1;
    integer aw_edge = -1;
    integer w_edge = -1;
    integer b_edge = -1;

    always @(posedge ctl_clk) begin
        ctl_edge = ctl_edge + 1;
        if (take) begin
            take_edges = take_edges + 1;
            take_edge = ctl_edge;
        end
        if (dut_regs.write_now) begin
            write_edge = ctl_edge;
            write_word = dut_regs.aw_word;
        end
        if (arvalid && arready) begin
            read_edge = ctl_edge;
        end
        if (awvalid && awready) begin
            aw_edge = ctl_edge;
        end
        if (wvalid && wready) begin
            w_edge = ctl_edge;
        end
        if (bvalid && bready) begin
            b_edge = ctl_edge;
        end
        if (bvalid || rvalid) begin
            check(bresp == 2'b00 && rresp == 2'b00, "responses are OKAY");
        end
    end

    // outside_clear outside the reset lasts exactly one control cycle (two core cycles)
    integer clear_run = 0;
    integer clear_runs = 0;

    always @(posedge clk) begin
        if (outside_clear && !ctl_rst) begin
            clear_run = clear_run + 1;
        end else if (clear_run != 0) begin
            check(clear_run == 2, $sformatf("outside_clear high for %0d core cycles", clear_run));
            clear_runs = clear_runs + 1;
            clear_run = 0;
        end
    end

    // Times of the core edge that takes an outside event and of the control
    // edge of the last write, so that both clocks compare exactly
    realtime outside_time = -1.0;
    realtime write_time = -1.0;

    always @(posedge clk) begin
        if (outside) begin
            outside_time = $realtime;
        end
    end

    always @(posedge ctl_clk) begin
        if (dut_regs.write_now) begin
            write_time = $realtime;
        end
    end

    // ------------------------------------------------------------------
    // AXI master, driving between control edges

    // Inputs change a little after the falling edge, and outputs are read
    // once the change has settled.
    task automatic tick;
        @(negedge ctl_clk);
        #0.05;
    endtask

    task automatic settle;
        #0.01;
    endtask

    task automatic take_b(input integer delay);
        while (!bvalid) tick();
        repeat (delay) begin
            tick();
            check(bvalid, "bvalid holds until bready");
            check(!awready && !wready, "no second write while a response is pending");
        end
        bready = 1'b1;
        tick();
        bready = 1'b0;
    endtask

    // order 0: together, 1: address first, 2: data first
    task automatic write_order(input [11:0] address, input [31:0] value, input [3:0] strobes,
                               input integer order, input integer b_delay);
        integer aw_wait;
        integer w_wait;
        bit aw_done;
        bit w_done;
        bit aw_fire;
        bit w_fire;
        aw_wait = order == 2 ? 3 : 0;
        w_wait = order == 1 ? 3 : 0;
        aw_done = 1'b0;
        w_done = 1'b0;
        while (!(aw_done && w_done)) begin
            if (!aw_done && aw_wait == 0) begin
                awvalid = 1'b1;
                awaddr = address;
            end
            if (!w_done && w_wait == 0) begin
                wvalid = 1'b1;
                wdata = value;
                wstrb = strobes;
            end
            settle();
            aw_fire = awvalid && awready;
            w_fire = wvalid && wready;
            tick();
            if (aw_fire) begin
                aw_done = 1'b1;
                awvalid = 1'b0;
                awaddr = 12'hXXX;
            end
            if (w_fire) begin
                w_done = 1'b1;
                wvalid = 1'b0;
                wdata = 32'hXXXX_XXXX;
            end
            if (aw_wait > 0) aw_wait = aw_wait - 1;
            if (w_wait > 0) w_wait = w_wait - 1;
        end
        take_b(b_delay);
    endtask

    task automatic write(input [11:0] address, input [31:0] value);
        write_order(address, value, 4'hF, 0, 0);
    endtask

    task automatic read(input [11:0] address, output [31:0] value);
        arvalid = 1'b1;
        araddr = address;
        settle();
        while (!arready) tick();
        tick();
        arvalid = 1'b0;
        araddr = 12'hXXX;
        while (!rvalid) tick();
        value = rdata;
        rready = 1'b1;
        tick();
        rready = 1'b0;
    endtask

    task automatic read_check(input [11:0] address, input [31:0] expected, input string what);
        reg [31:0] value;
        read(address, value);
        expect_word(value, expected, what);
    endtask

    // Core pulses, driven between core edges
    task automatic pulse_copy;
        @(negedge clk);
        copy = 1'b1;
        @(negedge clk);
        copy = 1'b0;
    endtask

    task automatic pulse_outside;
        @(negedge clk);
        outside = 1'b1;
        @(negedge clk);
        outside = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Register set

    reg [31:0] set_value [0:7];
    reg [31:0] shadow_value [0:7];
    reg [31:0] set_mask [0:7];
    reg [11:0] set_address [0:7];

    task automatic read_set(input string what);
        integer item;
        for (item = 0; item < 8; item = item + 1) begin
            read_check(set_address[item], set_value[item], $sformatf("%s, register %03h", what, set_address[item]));
        end
    endtask

    task automatic reset_set;
        integer item;
        for (item = 0; item < 8; item = item + 1) begin
            set_value[item] = 32'd0;
        end
        set_value[0] = 32'h0000_1102;
    endtask

    task automatic copy_set;
        integer item;
        pulse_copy();
        for (item = 0; item < 8; item = item + 1) begin
            shadow_value[item] = set_value[item];
        end
    endtask

    task automatic check_shadows(input string what);
        check({log2_h, log2_w, warp_points, f_code, rounding} == shadow_value[0][13:0], {what, ": shadow PICTURE"});
        check(lambda == shadow_value[1][7:0], {what, ": shadow LAMBDA"});
        check({warp_dv2, warp_du2, warp_dv1, warp_du1, warp_dv0, warp_du0}
              == {shadow_value[7][15:0], shadow_value[6][15:0], shadow_value[5][15:0], shadow_value[4][15:0],
                  shadow_value[3][15:0], shadow_value[2][15:0]}, {what, ": shadow WARP"});
    endtask

    // ------------------------------------------------------------------
    // Sequence

    reg [31:0] value;
    reg [31:0] expected;
    integer item;
    integer offset;
    integer coincide;
    integer take_meets;
    integer clear_meets;
    integer read_meets;
    integer edges_before;

    initial begin
        set_address[0] = ADDR_PICTURE;
        set_address[1] = ADDR_LAMBDA;
        set_mask[0] = 32'h0000_3FFF;
        set_mask[1] = 32'h0000_00FF;
        for (item = 2; item < 8; item = item + 1) begin
            set_address[item] = ADDR_WARP0_DU + 4 * (item - 2);
            set_mask[item] = 32'h0000_FFFF;
        end
        reset_set();

        // Both resets, then the core's, then the control reset's end
        repeat (3) tick();
        check(!awready && !wready && !arready && !bvalid && !rvalid, "handshakes low in control reset");
        @(negedge clk);
        rst = 1'b0;
        tick();
        awvalid = 1'b1;
        wvalid = 1'b1;
        arvalid = 1'b1;
        tick();
        check(!awready && !wready && !arready, "no ready while the control reset is asserted, valids high");
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        ctl_rst = 1'b0;

        // Reset values, ID, CONFIG, unmapped words
        read_check(ADDR_ID, 32'h534D_4501, "ID");
        read_check(ADDR_COMMIT, 32'd0, "COMMIT after reset");
        read_check(ADDR_STATUS, 32'd0, "STATUS after reset");
        read_check(ADDR_CONFIG, ROW_WIDTH, "CONFIG");
        read_set("reset values");
        read_check(12'h018, 32'd0, "unmapped 0x018");
        read_check(12'h01C, 32'd0, "unmapped 0x01C");
        read_check(12'h038, 32'd0, "unmapped 0x038");
        read_check(12'h400, 32'd0, "unmapped 0x400");
        read_check(12'hFFC, 32'd0, "unmapped 0xFFC");
        read_check(ADDR_ID | 12'h003, 32'h534D_4501, "ID, low address bits ignored");
        check(!shadow_valid && !take, "no shadows after the core reset");

        // Writes: whole words, unused bits, read-only and unmapped words
        for (item = 0; item < 8; item = item + 1) begin
            write(set_address[item], 32'hFFFF_FFFF);
            set_value[item] = set_mask[item];
        end
        read_set("all ones");
        for (item = 0; item < 8; item = item + 1) begin
            value = $urandom;
            write(set_address[item] | 12'h002, value);
            set_value[item] = value & set_mask[item];
        end
        read_set("random words, low address bits ignored");
        write(ADDR_ID, 32'h0);
        write(ADDR_CONFIG, 32'hF);
        write(12'h018, 32'hFFFF_FFFF);
        write(12'h400 | ADDR_PICTURE, 32'h0);
        read_check(ADDR_ID, 32'h534D_4501, "ID after a write");
        read_check(ADDR_CONFIG, ROW_WIDTH, "CONFIG after a write");
        read_check(12'h018, 32'd0, "unmapped after a write");
        read_set("after writes to other words");

        // Byte strobes
        for (item = 0; item < 16; item = item + 1) begin
            value = $urandom;
            write_order(ADDR_PICTURE, value, item[3:0], 0, 0);
            for (offset = 0; offset < 4; offset = offset + 1) begin
                if (item[offset]) begin
                    set_value[0][8 * offset +: 8] = value[8 * offset +: 8];
                end
            end
            set_value[0] = set_value[0] & set_mask[0];
            read_check(ADDR_PICTURE, set_value[0], $sformatf("PICTURE with strobes %b", item[3:0]));
            value = $urandom;
            write_order(ADDR_WARP0_DU + 12'h8, value, item[3:0], 0, 0);
            for (offset = 0; offset < 2; offset = offset + 1) begin
                if (item[offset]) begin
                    set_value[4][8 * offset +: 8] = value[8 * offset +: 8];
                end
            end
            read_check(ADDR_WARP0_DU + 12'h8, set_value[4], $sformatf("WARP1_DU with strobes %b", item[3:0]));
        end
        value = $urandom;
        write_order(ADDR_LAMBDA, value, 4'b1110, 0, 0);
        read_check(ADDR_LAMBDA, set_value[1], "LAMBDA without strobe 0");
        write_order(ADDR_COMMIT, 32'h1, 4'b1110, 0, 0);
        read_check(ADDR_COMMIT, 32'd0, "COMMIT without strobe 0");

        // Address before data, data before address, a late bready
        for (item = 0; item < 3; item = item + 1) begin
            value = $urandom;
            aw_edge = -1;
            w_edge = -1;
            write_order(ADDR_LAMBDA, value, 4'hF, item, 2 * item);
            set_value[1] = value & 32'hFF;
            read_check(ADDR_LAMBDA, set_value[1], $sformatf("LAMBDA written in order %0d", item));
            if (item == 1) check(aw_edge < w_edge, "address taken before data");
            if (item == 2) check(w_edge < aw_edge, "data taken before address");
            check(write_edge > aw_edge && write_edge > w_edge, "the write waits for both");
            check(b_edge > write_edge, "the response follows the write");
        end

        // Core copy, then COMMIT
        copy_set();
        check(shadow_valid, "copy sets shadow_valid");
        repeat (2) tick();
        check_shadows("copy without COMMIT");
        for (item = 0; item < 8; item = item + 1) begin
            value = $urandom;
            write(set_address[item], value);
            set_value[item] = value & set_mask[item];
        end
        write(ADDR_COMMIT, 32'hFFFF_FFFE);
        read_check(ADDR_COMMIT, 32'd0, "COMMIT written with bit 0 clear");
        write(ADDR_COMMIT, 32'h1);
        read_check(ADDR_COMMIT, 32'd1, "COMMIT set");
        check(commit, "commit output");
        for (item = 0; item < 8; item = item + 1) begin
            write(set_address[item], ~set_value[item]);
        end
        write(ADDR_COMMIT, 32'h0);
        read_check(ADDR_COMMIT, 32'd1, "COMMIT not cleared by software");
        read_set("writes while COMMIT is set are ignored");

        // take, in either phase of the control clock enable
        for (item = 0; item < 2; item = item + 1) begin
            edges_before = take_edges;
            @(negedge clk);
            while (ctl_clk_en != item[0]) @(negedge clk);
            copy_set();
            repeat (6) @(negedge clk);
            check(take_edges == edges_before + 1, $sformatf("take seen by %0d control edges", take_edges - edges_before));
            check(!take, "take dropped");
            check_shadows("copy with COMMIT");
            read_check(ADDR_COMMIT, 32'd0, "COMMIT cleared by take");
            if (item == 0) begin
                write(ADDR_COMMIT, 32'h1);
            end
        end
        for (item = 0; item < 8; item = item + 1) begin
            value = $urandom;
            write(set_address[item], value);
            set_value[item] = value & set_mask[item];
        end
        read_set("writes after the copy");

        // take against a write of 1 to COMMIT: the later edge wins, and take on the same edge
        coincide = 0;
        for (offset = 0; offset < 8; offset = offset + 1) begin
            write(ADDR_COMMIT, 32'h0);
            fork
                write(ADDR_COMMIT, 32'h1);
                begin
                    repeat (offset) @(negedge clk);
                    copy_set();
                end
            join
            repeat (6) @(negedge clk);
            read(ADDR_COMMIT, value);
            if (take_edge == write_edge) begin
                coincide = coincide + 1;
                expect_word(value, 32'd0, "take wins over a write of 1 on the same edge");
            end else begin
                expect_word(value, {31'd0, write_edge > take_edge},
                            $sformatf("COMMIT with take at edge %0d and the write at %0d", take_edge, write_edge));
            end
            read_set("the set while COMMIT and take meet");
            check_shadows("the copied set");
        end
        check(coincide > 0, "take met a write of 1 on one edge");
        take_meets = coincide;
        write(ADDR_COMMIT, 32'h1);
        copy_set();
        repeat (6) @(negedge clk);

        // STATUS: WAIT_COMMIT from the core, TILE_OUTSIDE and its clear
        wait_commit = 1'b1;
        read_check(ADDR_STATUS, 32'd1, "WAIT_COMMIT");
        wait_commit = 1'b0;
        pulse_outside();
        read_check(ADDR_STATUS, 32'd2, "TILE_OUTSIDE set");
        write(ADDR_STATUS, 32'hFFFF_FFFD);
        read_check(ADDR_STATUS, 32'd2, "TILE_OUTSIDE kept by a write of 0");
        write_order(ADDR_STATUS, 32'h2, 4'b1110, 0, 0);
        read_check(ADDR_STATUS, 32'd2, "TILE_OUTSIDE kept without strobe 0");
        write(ADDR_STATUS, 32'h2);
        read_check(ADDR_STATUS, 32'd0, "TILE_OUTSIDE cleared");
        coincide = 0;
        for (offset = 0; offset < 10; offset = offset + 1) begin
            pulse_outside();
            repeat (2) tick();
            fork
                write(ADDR_STATUS, 32'h2);
                begin
                    repeat (offset) @(negedge clk);
                    pulse_outside();
                end
            join
            repeat (2) tick();
            read(ADDR_STATUS, value);
            if (outside_time == write_time) coincide = coincide + 1;
            expect_word(value, {30'd0, outside_time >= write_time, 1'b0},
                        $sformatf("TILE_OUTSIDE with an event at %0.2f ns and the clear at %0.2f ns",
                                  outside_time, write_time));
            write(ADDR_STATUS, 32'h2);
        end
        check(coincide > 0, "a new event met the clear on its edge");
        clear_meets = coincide;

        // A read and a write of one register on one edge return the old value
        coincide = 0;
        for (offset = 0; offset < 4; offset = offset + 1) begin
            expected = set_value[1];
            value = $urandom & 32'hFF;
            fork
                write(ADDR_LAMBDA, value);
                begin
                    repeat (offset) tick();
                    read(ADDR_LAMBDA, expected);
                end
            join
            if (read_edge == write_edge) begin
                coincide = coincide + 1;
                expect_word(expected, set_value[1], "read on the write's edge returns the old value");
            end else begin
                expect_word(expected, read_edge < write_edge ? set_value[1] : value,
                            $sformatf("read at edge %0d, write at %0d", read_edge, write_edge));
            end
            set_value[1] = value;
        end
        check(coincide > 0, "a read met a write on one edge");
        read_meets = coincide;

        // Core reset alone: the registers and the flag stay, the shadows go
        write(ADDR_COMMIT, 32'h1);
        pulse_outside();
        @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        check(!shadow_valid && !take, "core reset drops the shadows");
        rst = 1'b0;
        read_check(ADDR_COMMIT, 32'd1, "COMMIT through a core reset");
        read_check(ADDR_STATUS, 32'd2, "TILE_OUTSIDE through a core reset");
        read_set("the set through a core reset");

        // Control reset alone in mid-transaction, then an access on the first edge after it
        copy_set();
        repeat (6) @(negedge clk);
        check_shadows("copy before the control reset");
        awvalid = 1'b1;
        awaddr = ADDR_LAMBDA;
        arvalid = 1'b1;
        araddr = ADDR_PICTURE;
        settle();
        check(awready && arready, "address and read ready");
        tick();
        awvalid = 1'b0;
        arvalid = 1'b0;
        tick();
        check(rvalid && !awready && wready, "a read response pending and write data awaited");
        @(negedge clk);
        ctl_rst = 1'b1;
        settle();
        check(!awready && !wready && !arready && !bvalid && !rvalid, "handshakes low as the control reset starts");
        tick();
        check(!awready && !wready && !arready && !bvalid && !rvalid, "handshakes low in the control reset");
        repeat (2) tick();
        check(!awready && !wready && !arready && !bvalid && !rvalid, "handshakes stay low");
        check(shadow_valid, "the core keeps its shadows");
        check_shadows("shadows through the control reset");
        reset_set();
        ctl_rst = 1'b0;
        awvalid = 1'b1;
        awaddr = ADDR_WARP0_DU;
        wvalid = 1'b1;
        wdata = 32'h0000_BEEF;
        wstrb = 4'hF;
        arvalid = 1'b1;
        araddr = ADDR_PICTURE;
        settle();
        check(awready && wready && arready, "address, data and read taken on the first edge after the reset");
        tick();
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        while (!rvalid) tick();
        expect_word(rdata, 32'h0000_1102, "read on the first edge after the control reset");
        rready = 1'b1;
        bready = 1'b1;
        while (!bvalid) tick();
        tick();
        rready = 1'b0;
        bready = 1'b0;
        set_value[2] = 32'h0000_BEEF;
        read_check(ADDR_COMMIT, 32'd0, "COMMIT after the control reset");
        read_check(ADDR_STATUS, 32'd0, "TILE_OUTSIDE cleared by the control reset");
        read_set("registers after the control reset");
        check_shadows("shadows after the control reset");
        check(clear_runs > 0, "outside_clear pulses seen");

        $display("%0d checks, %0d errors; take met a write of 1 on %0d edges, a new event met the clear on %0d, a read met a write on %0d",
                 checks, errors, take_meets, clear_meets, read_meets);
        if (errors == 0) begin
            $display("PASS control_regs: ROW_WIDTH %0d", ROW_WIDTH);
            $finish;
        end else begin
            $fatal(1, "FAIL control_regs: %0d errors", errors);
        end
    end

    initial begin
        #200000;
        $fatal(1, "FAIL control_regs: timeout after %0d control edges, %0d checks", ctl_edge, checks);
    end

endmodule
