// Picture tracking of one input stream
//
// After a core reset, or when the sequencer drops what the stream holds, the
// stream discards beats up to the next first-of-picture beat and then runs.
// While it runs, beats pass on whatever picture they belong to, and the
// picture number of the last first-of-picture beat that passed is kept for
// the sequencer's pairing and run-ahead bound.
module me_stream_align (
    input  wire       clk,
    input  wire       rst,

    input  wire       head_valid,
    input  wire       head_first,
    input  wire [1:0] head_picture,
    output wire       head_ready,

    input  wire       drop,
    output reg        entered,
    output reg  [1:0] picture,

    output wire       beat_valid,
    input  wire       beat_ready
);

    wire start = ~entered & head_valid & head_first;

    assign beat_valid = entered & head_valid;
    assign head_ready = entered ? beat_ready : ~start;

    always @(posedge clk) begin
        if (rst) begin
            entered <= 1'b0;
        end else if (drop) begin
            entered <= 1'b0;
        end else if (start) begin
            entered <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start | (beat_valid & beat_ready & head_first)) begin
            picture <= head_picture;
        end
    end

endmodule
