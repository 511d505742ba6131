// GMC pass of one macroblock: warped samples, SAD and averaged vector
//
// The position lanes step through the macroblock in raster order, ROW_WIDTH / 2
// samples a cycle, and the fetch logic reads the tile word pairs that their
// taps need. Three cycles later the pairs land in two slots, each lane picks
// its four taps, and once a group is whole it goes through the bilinear
// stages. The SAD stage compares the group with the current macroblock, and
// every finished 8-sample word is written to the buffer's spare words.
module me_warp_unit #(
    parameter ROW_WIDTH = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        start,
    output wire        idle,
    input  wire        start_buf,
    input  wire        pic_first,
    input  wire        row_first,
    input  wire [11:0] tile_x,
    input  wire [11:0] tile_y,
    input  wire [1:0]  warp_points,
    input  wire [15:0] warp_du0,
    input  wire [15:0] warp_dv0,
    input  wire [15:0] warp_du1,
    input  wire [15:0] warp_dv1,
    input  wire [15:0] warp_du2,
    input  wire [15:0] warp_dv2,
    input  wire [3:0]  log2_w,
    input  wire [3:0]  log2_h,
    input  wire        rounding,

    // tile store read port, data three cycles after the request
    output wire        tile_rd_en,
    output wire        tile_rd_buf,
    output wire [6:0]  tile_rd_even_word,
    output wire [6:0]  tile_rd_odd_word,
    input  wire [63:0] tile_rd_even_data,
    input  wire [63:0] tile_rd_odd_data,

    output wire        cur_rd_en,
    output wire        cur_rd_buf,
    output wire [4:0]  cur_rd_word,
    input  wire [63:0] cur_rd_data,
    output wire        cur_wr_en,
    output wire        cur_wr_buf,
    output wire [4:0]  cur_wr_word,
    output wire [63:0] cur_wr_data,

    output reg         done,
    output reg  [15:0] sad,
    output wire [19:0] average,
    output wire        outside
);

    localparam LANES = ROW_WIDTH / 2;
    localparam GROUPS_PER_ROW = 16 / LANES;
    localparam WORD_SHIFT = (LANES == 4) ? 1 : 2;
    localparam COUNT_BITS = (LANES == 4) ? 6 : 7;
    localparam [WORD_SHIFT-1:0] LAST_IN_WORD = {WORD_SHIFT{1'b1}};
    localparam [2:0] LAST_COLUMN = GROUPS_PER_ROW[2:0] - 3'd1;

    // setup states are the position unit's step codes
    localparam IDLE = 4'd0;
    localparam GRADIENT = 4'd1;
    localparam CORNER = 4'd5;
    localparam INIT = 4'd7;
    localparam RUN = 4'd8;

    // pass control
    reg  [3:0] state;
    wire       begin_pass = start & (state == IDLE);
    wire       busy = state != IDLE;
    wire       last_write;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= pic_first ? GRADIENT : CORNER;
                    end
                end
                RUN: begin
                    if (last_write) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
                default: state <= state + 4'd1;
            endcase
        end
    end

    assign idle = state == IDLE;

    // data path clock, running through a pass
    wire data_clk;

    me_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | start),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    reg buffer;
    reg rounding_q;

    always @(posedge data_clk) begin
        if (begin_pass) begin
            buffer <= start_buf;
        end
        if (begin_pass & pic_first) begin
            rounding_q <= rounding;
        end
    end

    // group counter of the position lanes
    reg       group_valid;
    reg [3:0] group_row;
    reg [2:0] group_column;
    wire      group_take;
    wire      row_end = group_column == LAST_COLUMN;
    wire      group_last = row_end & (group_row == 4'd15);

    always @(posedge clk) begin
        if (rst | begin_pass) begin
            group_valid <= 1'b0;
            group_row <= 4'd0;
            group_column <= 3'd0;
        end else if (state == INIT) begin
            group_valid <= 1'b1;
        end else if (group_take) begin
            group_valid <= ~group_last;
            group_column <= row_end ? 3'd0 : group_column + 3'd1;
            if (row_end) begin
                group_row <= group_row + 4'd1;
            end
        end
    end

    wire [LANES*6-1:0] lane_column;
    wire [LANES*5-1:0] lane_row;
    wire [LANES*4-1:0] lane_fraction_x;
    wire [LANES*4-1:0] lane_fraction_y;
    wire               lane_outside;

    me_warp_position #(
        .LANES (LANES)
    ) u_position (
        .clk             (data_clk),
        .load_set        (begin_pass & pic_first),
        .load_mb         (begin_pass),
        .step            (state[3] ? 3'd0 : state[2:0]),
        .advance         (group_take),
        .row_end         (row_end),
        .warp_points     (warp_points),
        .warp_du0        (warp_du0),
        .warp_dv0        (warp_dv0),
        .warp_du1        (warp_du1),
        .warp_dv1        (warp_dv1),
        .warp_du2        (warp_du2),
        .warp_dv2        (warp_dv2),
        .log2_w          (log2_w),
        .log2_h          (log2_h),
        .pic_first       (pic_first),
        .row_first       (row_first),
        .tile_x          (tile_x),
        .tile_y          (tile_y),
        .lane_column     (lane_column),
        .lane_row        (lane_row),
        .lane_fraction_x (lane_fraction_x),
        .lane_fraction_y (lane_fraction_y),
        .lane_outside    (lane_outside),
        .average         (average)
    );

    reg outside_seen;

    always @(posedge clk) begin
        if (rst | begin_pass) begin
            outside_seen <= 1'b0;
        end else if (group_take & lane_outside) begin
            outside_seen <= 1'b1;
        end
    end

    assign outside = done & outside_seen;

    // fetch decisions
    wire [LANES*19-1:0] group_lanes;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_record
            assign group_lanes[19*k +: 19] = {lane_fraction_y[4*k +: 4], lane_fraction_x[4*k +: 4],
                                              lane_row[5*k +: 5], lane_column[6*k +: 6]};
        end
    endgenerate

    wire               fetch_read;
    wire               fetch_slot;
    wire               fetch_parity;
    wire [LANES-1:0]   fetch_lanes;
    wire [LANES-1:0]   fetch_left_slot;
    wire [LANES-1:0]   fetch_right_slot;
    wire [LANES*3-1:0] fetch_offset;
    wire [LANES*4-1:0] fetch_fraction_x;
    wire [LANES*4-1:0] fetch_fraction_y;
    wire               fetch_group_done;
    wire               fetch_pass_done;

    me_warp_fetch #(
        .LANES (LANES)
    ) u_fetch (
        .clk             (clk),
        .data_clk        (data_clk),
        .rst             (rst),
        .clear           (begin_pass),
        .group_valid     (group_valid),
        .group_last      (group_last),
        .group_lanes     (group_lanes),
        .group_take      (group_take),
        .read_en         (fetch_read),
        .read_slot       (fetch_slot),
        .read_parity     (fetch_parity),
        .read_even_word  (tile_rd_even_word),
        .read_odd_word   (tile_rd_odd_word),
        .lane_done       (fetch_lanes),
        .lane_left_slot  (fetch_left_slot),
        .lane_right_slot (fetch_right_slot),
        .lane_offset     (fetch_offset),
        .lane_fraction_x (fetch_fraction_x),
        .lane_fraction_y (fetch_fraction_y),
        .group_done      (fetch_group_done),
        .pass_done       (fetch_pass_done)
    );

    assign tile_rd_en = fetch_read;
    assign tile_rd_buf = buffer;

    // Orders follow the read through the tile store: stage 3 meets the read
    // data, stage 4 meets the slots that hold it.
    localparam CONTROL = LANES + 3;
    localparam ORDER = 2 + 13 * LANES;

    wire [CONTROL-1:0] order_control = {fetch_pass_done, fetch_group_done, fetch_lanes, fetch_read};
    wire [ORDER-1:0]   order_data = {fetch_fraction_y, fetch_fraction_x, fetch_offset,
                                     fetch_right_slot, fetch_left_slot, fetch_parity, fetch_slot};

    reg [CONTROL-1:0] control1;
    reg [CONTROL-1:0] control2;
    reg [CONTROL-1:0] control3;
    reg [CONTROL-1:0] control4;
    reg [ORDER-1:0]   order1;
    reg [ORDER-1:0]   order2;
    reg [ORDER-1:0]   order3;
    reg [ORDER-1:0]   order4;

    always @(posedge clk) begin
        if (rst) begin
            control1 <= {CONTROL{1'b0}};
            control2 <= {CONTROL{1'b0}};
            control3 <= {CONTROL{1'b0}};
            control4 <= {CONTROL{1'b0}};
        end else begin
            control1 <= order_control;
            control2 <= control1;
            control3 <= control2;
            control4 <= control3;
        end
    end

    always @(posedge data_clk) begin
        order1 <= order_data;
        order2 <= order1;
        order3 <= order2;
        order4 <= order3;
    end

    // slots
    reg [63:0] slot_top0;
    reg [63:0] slot_top1;
    reg [63:0] slot_bottom0;
    reg [63:0] slot_bottom1;

    wire [63:0] read_top = order3[1] ? tile_rd_odd_data : tile_rd_even_data;
    wire [63:0] read_bottom = order3[1] ? tile_rd_even_data : tile_rd_odd_data;

    always @(posedge data_clk) begin
        if (control3[0] & ~order3[0]) begin
            slot_top0 <= read_top;
            slot_bottom0 <= read_bottom;
        end
        if (control3[0] & order3[0]) begin
            slot_top1 <= read_top;
            slot_bottom1 <= read_bottom;
        end
    end

    // taps of the released lanes
    wire [LANES-1:0]   done4 = control4[LANES:1];
    wire               group_done4 = control4[LANES+1];
    wire               pass_done4 = control4[LANES+2];
    wire [LANES-1:0]   left_slot4 = order4[2 +: LANES];
    wire [LANES-1:0]   right_slot4 = order4[2+LANES +: LANES];
    wire [LANES*3-1:0] offset4 = order4[2+2*LANES +: 3*LANES];
    wire [LANES*4-1:0] fraction_x4 = order4[2+5*LANES +: 4*LANES];
    wire [LANES*4-1:0] fraction_y4 = order4[2+9*LANES +: 4*LANES];

    wire [LANES*8-1:0] samples;

    reg taps_valid;
    reg rows_valid;
    reg samples_valid;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_tap
            wire [2:0]  left = offset4[3*k +: 3];
            wire [2:0]  right = left + 3'd1;
            wire [63:0] left_top = left_slot4[k] ? slot_top1 : slot_top0;
            wire [63:0] left_bottom = left_slot4[k] ? slot_bottom1 : slot_bottom0;
            wire [63:0] right_top = right_slot4[k] ? slot_top1 : slot_top0;
            wire [63:0] right_bottom = right_slot4[k] ? slot_bottom1 : slot_bottom0;

            reg [7:0] tap00;
            reg [7:0] tap10;
            reg [7:0] tap01;
            reg [7:0] tap11;
            reg [3:0] fraction_x;
            reg [3:0] fraction_y;

            always @(posedge data_clk) begin
                if (done4[k]) begin
                    tap00 <= left_top[8*left +: 8];
                    tap10 <= right_top[8*right +: 8];
                    tap01 <= left_bottom[8*left +: 8];
                    tap11 <= right_bottom[8*right +: 8];
                    fraction_x <= fraction_x4[4*k +: 4];
                    fraction_y <= fraction_y4[4*k +: 4];
                end
            end

            me_bilinear u_bilinear (
                .clk        (data_clk),
                .tap00      (tap00),
                .tap10      (tap10),
                .tap01      (tap01),
                .tap11      (tap11),
                .fraction_x (fraction_x),
                .fraction_y (fraction_y),
                .rounding   (rounding_q),
                .sample     (samples[8*k +: 8])
            );
        end
    endgenerate

    // group pipeline: taps, rows, samples
    reg taps_last;
    reg rows_last;
    reg samples_last;

    always @(posedge clk) begin
        if (rst) begin
            taps_valid <= 1'b0;
            rows_valid <= 1'b0;
            samples_valid <= 1'b0;
            taps_last <= 1'b0;
            rows_last <= 1'b0;
            samples_last <= 1'b0;
        end else begin
            taps_valid <= group_done4;
            rows_valid <= taps_valid;
            samples_valid <= rows_valid;
            taps_last <= pass_done4;
            rows_last <= taps_last;
            samples_last <= rows_last;
        end
    end

    // Current macroblock reads go out as a group's taps are complete, so that
    // the word arrives with the group's samples three cycles later.
    reg [COUNT_BITS-1:0] taps_count;
    reg [COUNT_BITS-1:0] samples_count;

    always @(posedge clk) begin
        if (rst | begin_pass) begin
            taps_count <= {COUNT_BITS{1'b0}};
            samples_count <= {COUNT_BITS{1'b0}};
        end else begin
            if (group_done4) begin
                taps_count <= taps_count + 1'b1;
            end
            if (samples_valid) begin
                samples_count <= samples_count + 1'b1;
            end
        end
    end

    assign cur_rd_en = group_done4 & (taps_count[WORD_SHIFT-1:0] == {WORD_SHIFT{1'b0}});
    assign cur_rd_buf = buffer;
    assign cur_rd_word = taps_count[COUNT_BITS-1:WORD_SHIFT];

    // SAD against the current macroblock
    wire [WORD_SHIFT-1:0] place = samples_count[WORD_SHIFT-1:0];
    wire                  word_start = place == {WORD_SHIFT{1'b0}};
    wire                  word_end = place == LAST_IN_WORD;
    reg  [63:0]           cur_hold;
    wire [63:0]           cur_word = word_start ? cur_rd_data : cur_hold;
    wire [LANES*8-1:0]    cur_lanes = cur_word[place*LANES*8 +: LANES*8];

    always @(posedge data_clk) begin
        if (samples_valid & word_start) begin
            cur_hold <= cur_rd_data;
        end
    end

    reg [9:0] group_sad;
    integer   lane;

    always @(*) begin
        group_sad = 10'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (samples[8*lane +: 8] > cur_lanes[8*lane +: 8]) begin
                group_sad = group_sad + {2'b0, samples[8*lane +: 8] - cur_lanes[8*lane +: 8]};
            end else begin
                group_sad = group_sad + {2'b0, cur_lanes[8*lane +: 8] - samples[8*lane +: 8]};
            end
        end
    end

    // The group's SAD is added a cycle later, still before done.
    reg [9:0] group_sad_q;
    reg       group_sad_valid;

    always @(posedge clk) begin
        if (rst) begin
            group_sad_valid <= 1'b0;
        end else begin
            group_sad_valid <= samples_valid;
        end
    end

    always @(posedge data_clk) begin
        if (samples_valid) begin
            group_sad_q <= group_sad;
        end
        if (begin_pass) begin
            sad <= 16'd0;
        end else if (group_sad_valid) begin
            sad <= sad + {6'b0, group_sad_q};
        end
    end

    // spare words
    reg [63:0] word;
    reg [63:0] word_next;
    integer    slot;

    // Each slot is chosen with a constant index, because the RTL reader of
    // the mutation check drops the kept bits of a variable part-select write.
    always @(*) begin
        for (slot = 0; slot < 8 / LANES; slot = slot + 1) begin
            if (place == slot) begin
                word_next[slot*LANES*8 +: LANES*8] = samples;
            end else begin
                word_next[slot*LANES*8 +: LANES*8] = word[slot*LANES*8 +: LANES*8];
            end
        end
    end

    reg        write_pending;
    reg        write_last;
    reg [4:0]  write_word;
    reg [63:0] write_data;

    always @(posedge data_clk) begin
        if (samples_valid) begin
            word <= word_next;
        end
        if (samples_valid & word_end) begin
            write_data <= word_next;
            write_word <= samples_count[COUNT_BITS-1:WORD_SHIFT];
        end
    end

    // A write waits a cycle for a read of the same buffer; reads are at least
    // two cycles apart, so it never waits longer.
    wire write_go = write_pending & ~cur_rd_en;

    always @(posedge clk) begin
        if (rst | begin_pass) begin
            write_pending <= 1'b0;
            write_last <= 1'b0;
        end else if (samples_valid & word_end) begin
            write_pending <= 1'b1;
            write_last <= samples_last;
        end else if (write_go) begin
            write_pending <= 1'b0;
        end
    end

    assign last_write = write_go & write_last;
    assign cur_wr_en = write_go;
    assign cur_wr_buf = buffer;
    assign cur_wr_word = write_word;
    assign cur_wr_data = write_data;

endmodule
