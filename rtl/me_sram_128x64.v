// 128x64 single-port SRAM with its clock gate and port registers
//
// The request is registered beside the macro, and the read data is registered
// in the cycle after the access: data requested in cycle t is valid in t + 3.
// The macro's clock runs only in cycles with an access.
module me_sram_128x64 (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    reg        access;
    reg        access_write;
    reg [6:0]  access_address;
    reg [63:0] access_data;
    reg        read_pending;
    wire       macro_clk;
    wire [63:0] macro_data;

    // request registers
    always @(posedge clk) begin
        if (rst) begin
            access <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            access <= enable;
            read_pending <= access & ~access_write;
        end
    end

    always @(posedge clk) begin
        if (enable) begin
            access_write <= write;
            access_address <= address;
            access_data <= write_data;
        end
    end

    me_clock_gate u_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .clk    (macro_clk),
        .ce_in  (access),
        .we_in  (access_write),
        .addr_in(access_address),
        .wd_in  (access_data),
        .rd_out (macro_data)
    );

    // read register
    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_data;
        end
    end

endmodule
