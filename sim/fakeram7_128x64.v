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

    // Tile buffers ping-pong, so a tile store macro is never read while a tile
    // loads into it (words 0 to 127, written in order). The two macros of a
    // buffer load together, so each checks its own reads. Checks start after
    // the first whole load, because before reset a netlist's random state can
    // look like the start of one.
    reg [8*160-1:0] path;
    reg             tile_macro;
    reg             watched;
    reg [7:0]       loaded;
    integer         i;

    initial begin
        $sformat(path, "%m");
        tile_macro = 1'b0;
        for (i = 0; i + 12 <= 160; i = i + 1) begin
            if (path[8*i +: 96] == "u_tile_store") tile_macro = 1'b1;
        end
        watched = 1'b0;
        loaded = 8'd0;
    end

    always @(posedge clk) begin
        if (tile_macro && ce_in) begin
            if (!we_in) begin
                if (watched && loaded != 8'd0)
                    $error("tile buffer read while a tile loads, %0d of 128 words written", loaded);
            end else if (addr_in == 7'd0) begin
                loaded <= 8'd1;
            end else if (loaded != 8'd0 && {1'b0, addr_in} == loaded) begin
                loaded <= (addr_in == 7'd127) ? 8'd0 : loaded + 8'd1;
                if (addr_in == 7'd127) watched <= 1'b1;
            end else begin
                loaded <= 8'd0;
            end
        end
    end

endmodule
