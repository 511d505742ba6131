// Reset synchronizer, two plain flip-flops
//
// Both assertion and release are synchronized, so every register that uses
// the output sees the reset change on the same edge. In test mode the port
// drives the reset directly.
module me_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~reset_n_in;
        stage2 <= stage1;
    end

    assign reset = test_mode ? ~reset_n_in : stage2;

endmodule
