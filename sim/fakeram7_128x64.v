// Simulation model of the kit's fakeram7_128x64, which ships as a stub
//
// Same behaviour as the kit's fakeram_256x64 model, except that a write
// stores its data instead of ORing it into the word. A read returns the word
// as it was before a write in the same cycle.
module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:127];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
