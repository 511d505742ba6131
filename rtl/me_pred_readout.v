// Prediction read-out: 32 spare words of a buffer as 16 pred beats
//
// Reads go out in pairs, one beat's low and high word, and come back three
// cycles later into a two-beat queue. A pair is only issued while the queue
// has a free place counting the beats still in flight, so back-pressure on
// the stream never loses read data.
module me_pred_readout (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    input  wire         start_buf,
    output reg          busy,
    output wire         done,

    output wire         rd_en,
    output reg          rd_buf,
    output wire [4:0]   rd_word,
    input  wire [63:0]  rd_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_first,
    output wire         out_last
);

    reg [5:0] issue_word;
    reg [1:0] reserved;
    reg [2:0] returning;
    reg [63:0] low_word;

    reg [127:0] queue0;
    reg [127:0] queue1;
    reg         write_pointer;
    reg         read_pointer;
    reg [1:0]   count;
    reg [3:0]   out_beat;

    // issue
    wire issuing = issue_word[5] == 1'b0;
    wire credit = issue_word[0] | (reserved != 2'd2);

    assign rd_en = busy & issuing & credit;
    assign rd_word = issue_word[4:0];

    // return: the high word completes a beat
    reg [2:0] parity;

    always @(posedge clk) begin
        if (rst) begin
            returning <= 3'b000;
        end else begin
            returning <= {returning[1:0], rd_en};
        end
        parity <= {parity[1:0], issue_word[0]};
    end

    wire arrive_low = returning[2] & ~parity[2];
    wire push = returning[2] & parity[2];

    always @(posedge clk) begin
        if (arrive_low) begin
            low_word <= rd_data;
        end
        if (push & ~write_pointer) begin
            queue0 <= {rd_data, low_word};
        end
        if (push & write_pointer) begin
            queue1 <= {rd_data, low_word};
        end
    end

    // output queue
    wire pop = out_valid & out_ready;

    assign out_valid = (count != 2'd0);
    assign out_data = read_pointer ? queue1 : queue0;
    assign out_first = (out_beat == 4'd0);
    assign out_last = (out_beat == 4'd15);
    assign done = pop & out_last;

    wire reserve = rd_en & ~issue_word[0];

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            issue_word <= 6'd32;
            reserved <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            out_beat <= 4'd0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                issue_word <= 6'd0;
            end else begin
                if (done) begin
                    busy <= 1'b0;
                end
                if (rd_en) begin
                    issue_word <= issue_word + 6'd1;
                end
            end
            reserved <= reserved + {1'b0, reserve} - {1'b0, pop};
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
                out_beat <= out_beat + 4'd1;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    always @(posedge clk) begin
        if (start) begin
            rd_buf <= start_buf;
        end
    end

endmodule
