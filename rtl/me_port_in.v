// North input port: pin register and two-entry skid buffer
//
// Beats from the pins land directly in one of two entries, so every input
// bit meets exactly one flip-flop. Ready to the pins comes from its own
// flip-flop, computed one cycle ahead from the entry count and from hold,
// which the sequencer raises when the next beat may not enter yet. Ready is
// forced low while the core reset is asserted.
module me_port_in #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             pin_valid,
    output wire             pin_ready,
    input  wire [WIDTH-1:0] pin_data,
    output wire             pin_take,
    input  wire             hold,

    output wire             core_valid,
    input  wire             core_ready,
    output wire [WIDTH-1:0] core_data
);

    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg             write_pointer;
    reg             read_pointer;
    reg [1:0]       count;
    reg             ready_q;

    wire push = pin_valid & pin_ready;

    assign pin_take = push;
    wire pop = core_valid & core_ready;
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    assign pin_ready = ready_q & ~rst;
    assign core_valid = (count != 2'd0);
    assign core_data = read_pointer ? entry1 : entry0;

    // entries
    always @(posedge clk) begin
        if (push & ~write_pointer) begin
            entry0 <= pin_data;
        end
        if (push & write_pointer) begin
            entry1 <= pin_data;
        end
    end

    // pointers and ready
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            ready_q <= 1'b1;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            count <= count_next;
            ready_q <= (count_next != 2'd2) & ~hold;
        end
    end

endmodule
