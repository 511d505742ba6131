// Picture alignment of one input stream
//
// The stream stops in front of every first-of-picture beat and holds it
// until the sequencer either runs the picture or drops it. Skipping discards
// beats up to the next first-of-picture beat, which is how the stream starts
// after a core reset and how a discarded or older picture is thrown away.
module me_stream_align (
    input  wire clk,
    input  wire rst,

    input  wire head_valid,
    input  wire head_first,
    output wire head_ready,

    output wire holding,
    input  wire run,
    input  wire drop,

    output wire beat_valid,
    input  wire beat_ready
);

    localparam SKIP = 2'd0;
    localparam HOLD = 2'd1;
    localparam RUN = 2'd2;

    reg [1:0] state;
    reg       opening;

    // The held first beat itself passes (or is dropped) right after the
    // decision, so only a later first beat stops the stream.
    wire boundary = head_valid & head_first & ~opening;

    assign holding = (state == HOLD);
    assign beat_valid = (state == RUN) & head_valid & ~boundary;
    assign head_ready = ((state == SKIP) & ~boundary) | (beat_valid & beat_ready);

    always @(posedge clk) begin
        if (rst) begin
            state <= SKIP;
            opening <= 1'b0;
        end else begin
            case (state)
                SKIP: begin
                    if (boundary) begin
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    if (run) begin
                        state <= RUN;
                    end else if (drop) begin
                        state <= SKIP;
                    end
                end
                default: begin
                    if (boundary) begin
                        state <= HOLD;
                    end
                end
            endcase

            if (holding & (run | drop)) begin
                opening <= 1'b1;
            end else if (head_valid & head_ready) begin
                opening <= 1'b0;
            end
        end
    end

endmodule
