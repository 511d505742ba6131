// Tile read decisions of the GMC pass
//
// A read returns 8 columns of two adjacent tile rows (a pair), and the data
// path keeps the last two pairs in two slots. Each cycle we read the first
// missing pair of the first waiting lane, and release every lane whose left
// and right tap columns are then both held. When no lane misses anything, the
// read slot fetches the next group's first pair ahead of time. The slot
// contents are shadowed here, so the data path only follows our orders.
module me_warp_fetch #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 data_clk,
    input  wire                 rst,
    input  wire                 clear,
    input  wire                 group_valid,
    input  wire                 group_last,
    input  wire [LANES*19-1:0]  group_lanes,
    output wire                 group_take,
    output wire                 read_en,
    output wire                 read_slot,
    output wire                 read_parity,
    output wire [6:0]           read_even_word,
    output wire [6:0]           read_odd_word,
    output wire [LANES-1:0]     lane_done,
    output wire [LANES-1:0]     lane_left_slot,
    output wire [LANES-1:0]     lane_right_slot,
    output wire [LANES*3-1:0]   lane_offset,
    output wire [LANES*4-1:0]   lane_fraction_x,
    output wire [LANES*4-1:0]   lane_fraction_y,
    output wire                 group_done,
    output wire                 pass_done
);

    localparam RECORD = LANES * 19 + 1;

    // Two-entry queue between the position lanes and the read decision. The
    // head always sits in the first entry, so the decision starts at flip-flops.
    reg [RECORD-1:0] entry0;
    reg [RECORD-1:0] entry1;
    reg [1:0]        count;

    wire pop;
    wire push = group_valid & (count != 2'd2);
    wire [RECORD-1:0] pushed = {group_last, group_lanes};

    assign group_take = push;

    always @(posedge data_clk) begin
        if (pop) begin
            entry0 <= count[1] ? entry1 : pushed;
        end else if (count == 2'd0) begin
            entry0 <= pushed;
        end
        if (push) begin
            entry1 <= pushed;
        end
    end

    always @(posedge clk) begin
        if (rst | clear) begin
            count <= 2'd0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    wire [RECORD-1:0] head = entry0;
    wire              head_valid = count != 2'd0;
    wire [LANES*19-1:0] ahead_lanes = count[1] ? entry1[LANES*19-1:0] : group_lanes;
    wire              ahead_valid = count[1] | group_valid;
    wire [7:0]        ahead_pair = {ahead_lanes[10:6], ahead_lanes[5:3]};

    // slot shadow
    reg [7:0] slot_pair0;
    reg [7:0] slot_pair1;
    reg [1:0] slot_held;
    reg       least_recent;
    reg [LANES-1:0] waiting;

    // needs of each lane
    reg [7:0]       left_pair [0:LANES-1];
    reg [7:0]       right_pair [0:LANES-1];
    reg [1:0]       left_hit [0:LANES-1];
    reg [1:0]       right_hit [0:LANES-1];
    reg [LANES-1:0] missing;
    reg [1:0]       used;
    integer         k;

    always @(*) begin
        used = 2'b00;
        for (k = 0; k < LANES; k = k + 1) begin
            left_pair[k] = {head[19*k+10 -: 5], head[19*k+5 -: 3]};
            right_pair[k] = {head[19*k+10 -: 5], head[19*k+5 -: 3] + {2'b0, head[19*k+2 -: 3] == 3'd7}};
            left_hit[k] = {slot_held[1] & (slot_pair1 == left_pair[k]),
                           slot_held[0] & (slot_pair0 == left_pair[k])};
            right_hit[k] = {slot_held[1] & (slot_pair1 == right_pair[k]),
                            slot_held[0] & (slot_pair0 == right_pair[k])};
            missing[k] = head_valid & waiting[k] & ~((|left_hit[k]) & (|right_hit[k]));
            if (head_valid & waiting[k]) begin
                used = used | left_hit[k] | right_hit[k];
            end
        end
    end

    // first waiting lane that misses a pair
    reg [7:0] fetch_pair;
    reg [1:0] keep;
    reg       found;

    always @(*) begin
        found = 1'b0;
        fetch_pair = 8'd0;
        keep = 2'b00;
        for (k = 0; k < LANES; k = k + 1) begin
            if (missing[k] & ~found) begin
                found = 1'b1;
                if (~|left_hit[k]) begin
                    fetch_pair = left_pair[k];
                    keep = right_hit[k];
                end else begin
                    fetch_pair = right_pair[k];
                    keep = left_hit[k];
                end
            end
        end
    end

    // A new pair never replaces the other pair of its own lane. Otherwise it
    // goes to a slot that no waiting lane uses, else the least recently written.
    wire free_recent = ~used[least_recent];
    wire fetch_slot = keep[0] ? 1'b1 : keep[1] ? 1'b0
                    : free_recent ? least_recent : ~least_recent;
    wire ahead_hit = (slot_held[0] & (slot_pair0 == ahead_pair))
                   | (slot_held[1] & (slot_pair1 == ahead_pair));
    wire ahead_slot = free_recent ? least_recent : ~least_recent;
    wire prefetch = ~found & ahead_valid & ~ahead_hit & ~(used[0] & used[1]);

    wire       read = found | prefetch;
    wire [7:0] read_pair = found ? fetch_pair : ahead_pair;
    wire       slot = found ? fetch_slot : ahead_slot;

    // lanes released by this cycle's read
    reg [LANES-1:0] freed;
    reg [LANES-1:0] left_in_one;
    reg [LANES-1:0] right_in_one;
    reg [1:0]       left_after;
    reg [1:0]       right_after;

    always @(*) begin
        for (k = 0; k < LANES; k = k + 1) begin
            left_after = left_hit[k];
            right_after = right_hit[k];
            if (read) begin
                left_after[slot] = left_pair[k] == read_pair;
                right_after[slot] = right_pair[k] == read_pair;
            end
            freed[k] = head_valid & waiting[k] & (|left_after) & (|right_after);
            left_in_one[k] = left_after[1];
            right_in_one[k] = right_after[1];
        end
    end

    wire [LANES-1:0] still_waiting = waiting & ~freed;
    wire             complete = head_valid & (still_waiting == {LANES{1'b0}});

    assign pop = complete;

    always @(posedge clk) begin
        if (rst | clear) begin
            slot_held <= 2'b00;
            least_recent <= 1'b0;
            waiting <= {LANES{1'b1}};
        end else begin
            if (read) begin
                slot_held[slot] <= 1'b1;
                least_recent <= ~slot;
            end
            if (complete) begin
                waiting <= {LANES{1'b1}};
            end else if (head_valid) begin
                waiting <= still_waiting;
            end
        end
    end

    always @(posedge data_clk) begin
        if (read & ~slot) begin
            slot_pair0 <= read_pair;
        end
        if (read & slot) begin
            slot_pair1 <= read_pair;
        end
    end

    // For a pair at row y the odd macro is read at half row y / 2, the even
    // macro at (y + 1) / 2, which wraps to 0 after row 31.
    wire [4:0] pair_row = read_pair[7:3];
    wire [3:0] even_half = pair_row[4:1] + {3'b0, pair_row[0]};

    assign read_en = read;
    assign read_slot = slot;
    assign read_parity = pair_row[0];
    assign read_even_word = {even_half, read_pair[2:0]};
    assign read_odd_word = {pair_row[4:1], read_pair[2:0]};

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            assign lane_offset[3*lane +: 3] = head[19*lane +: 3];
            assign lane_fraction_x[4*lane +: 4] = head[19*lane+11 +: 4];
            assign lane_fraction_y[4*lane +: 4] = head[19*lane+15 +: 4];
        end
    endgenerate

    assign lane_done = freed;
    assign lane_left_slot = left_in_one;
    assign lane_right_slot = right_in_one;
    assign group_done = complete;
    assign pass_done = complete & head[RECORD-1];

endmodule
