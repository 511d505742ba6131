// North output port: pin register and skid register
//
// The pin register drives valid and data straight to the pins. A beat that
// arrives while the pin register is stalled waits in the skid register, and
// the core sees ready only while the skid register is empty, so the pins'
// ready never reaches the core combinationally.
module me_port_out #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             core_valid,
    output wire             core_ready,
    input  wire [WIDTH-1:0] core_data,

    output wire             pin_valid,
    input  wire             pin_ready,
    output wire [WIDTH-1:0] pin_data
);

    reg             out_valid;
    reg [WIDTH-1:0] out_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire take = core_valid & core_ready;
    wire load = ~out_valid | pin_ready;

    assign core_ready = ~skid_valid;
    assign pin_valid = out_valid & ~rst;
    assign pin_data = out_data;

    // pin register
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= skid_valid | take;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            out_data <= skid_valid ? skid_data : core_data;
        end
    end

    // skid register
    always @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else if (load) begin
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (take & ~load) begin
            skid_data <= core_data;
        end
    end

endmodule
