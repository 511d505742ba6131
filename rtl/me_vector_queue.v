// Integer vector beats of two macroblocks, one entry per buffer parity
module me_vector_queue (
    input  wire         clk,
    input  wire         rst,
    input  wire         flush,

    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [66:0]  beat_data,

    input  wire         release_entry,
    input  wire         release_buf,

    output reg  [1:0]   full,
    output wire [201:0] entry0,
    output wire [201:0] entry1
);

    // Only the defined fields are kept: beat 0 whole with its picture number
    // and first-of-picture flag, beat 1 bits 50:0, beat 2 bits 59:0 and beat
    // 3 bits 23:0.
    reg [2:0]  picture [0:1];
    reg [63:0] vectors0 [0:1];
    reg [50:0] vectors1 [0:1];
    reg [59:0] above [0:1];
    reg [23:0] origin [0:1];

    reg       fill_buf;
    reg [1:0] fill_beat;

    assign beat_ready = ~full[fill_buf];

    wire write = beat_valid & beat_ready;

    always @(posedge clk) begin
        if (write & (fill_beat == 2'd0)) begin
            picture[fill_buf] <= beat_data[66:64];
            vectors0[fill_buf] <= beat_data[63:0];
        end
        if (write & (fill_beat == 2'd1)) begin
            vectors1[fill_buf] <= beat_data[50:0];
        end
        if (write & (fill_beat == 2'd2)) begin
            above[fill_buf] <= beat_data[59:0];
        end
        if (write & (fill_beat == 2'd3)) begin
            origin[fill_buf] <= beat_data[23:0];
        end
    end

    always @(posedge clk) begin
        if (rst | flush) begin
            fill_buf <= 1'b0;
            fill_beat <= 2'd0;
            full <= 2'b00;
        end else begin
            if (write) begin
                fill_beat <= fill_beat + 2'd1;
            end
            if (write & (fill_beat == 2'd3)) begin
                fill_buf <= ~fill_buf;
            end
            if (write & (fill_beat == 2'd3) & ~fill_buf) begin
                full[0] <= 1'b1;
            end else if (release_entry & ~release_buf) begin
                full[0] <= 1'b0;
            end
            if (write & (fill_beat == 2'd3) & fill_buf) begin
                full[1] <= 1'b1;
            end else if (release_entry & release_buf) begin
                full[1] <= 1'b0;
            end
        end
    end

    assign entry0 = {picture[0], origin[0], above[0], vectors1[0], vectors0[0]};
    assign entry1 = {picture[1], origin[1], above[1], vectors1[1], vectors0[1]};

endmodule
