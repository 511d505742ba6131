// Two reference tiles of 64 x 32 samples for the warp unit
//
// Each tile is an even-row and an odd-row macro, 8 words a row: sample (x, y)
// lies in word 8 (y / 2) + x / 8 of the macro of y's parity. A tile beat (rows
// 2p and 2p + 1, columns 16g to 16g + 15) is written in two cycles, two words
// into each macro of its buffer. The read port takes one word address for
// each macro (rd_even_word, rd_odd_word) of buffer rd_buf and returns both
// words on rd_even_data and rd_odd_data three cycles later. A read wins over a
// write to the same buffer, and the write waits.
module me_tile_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         tile_valid,
    output wire         tile_ready,
    input  wire         tile_buf,
    input  wire [5:0]   tile_beat,
    input  wire [255:0] tile_data,

    input  wire         rd_en,
    input  wire         rd_buf,
    input  wire [6:0]   rd_even_word,
    input  wire [6:0]   rd_odd_word,
    output wire [63:0]  rd_even_data,
    output wire [63:0]  rd_odd_data
);

    // beat writes, first and second half
    reg  second_half;
    wire write_go = tile_valid & ~(rd_en & (rd_buf == tile_buf));

    always @(posedge clk) begin
        if (rst) begin
            second_half <= 1'b0;
        end else if (write_go) begin
            second_half <= ~second_half;
        end
    end

    assign tile_ready = write_go & second_half;

    wire [6:0]  write_word = {tile_beat, second_half};
    wire [63:0] even_write = second_half ? tile_data[127:64] : tile_data[63:0];
    wire [63:0] odd_write = second_half ? tile_data[255:192] : tile_data[191:128];

    // macros
    wire [63:0] even_read [0:1];
    wire [63:0] odd_read [0:1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_buffer
            wire reading = rd_en & (rd_buf == b);
            wire writing = write_go & (tile_buf == b);

            me_sram_128x64 u_even (
                .clk        (clk),
                .rst        (rst),
                .scan_en    (scan_en),
                .enable     (reading | writing),
                .write      (~reading),
                .address    (reading ? rd_even_word : write_word),
                .write_data (even_write),
                .read_data  (even_read[b])
            );

            me_sram_128x64 u_odd (
                .clk        (clk),
                .rst        (rst),
                .scan_en    (scan_en),
                .enable     (reading | writing),
                .write      (~reading),
                .address    (reading ? rd_odd_word : write_word),
                .write_data (odd_write),
                .read_data  (odd_read[b])
            );
        end
    endgenerate

    // buffer of each read, for its data three cycles later
    reg [2:0] read_buffer;

    always @(posedge clk) begin
        read_buffer <= {read_buffer[1:0], rd_buf};
    end

    assign rd_even_data = read_buffer[2] ? even_read[1] : even_read[0];
    assign rd_odd_data = read_buffer[2] ? odd_read[1] : odd_read[0];

endmodule
