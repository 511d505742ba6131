// Search window: 128 x 128 samples in eight 256x64 SRAMs
//
// Sample (x, y) lies in bank x[4:3], macro y[0] of that bank, word
// {y[6:1], x[6:5]}, byte x[2:0]. A read names the first of four column groups
// and a row y, and each bank addresses its own word, so the 32 samples of
// rows y and y + 1 come back in one access, wrapping at column 128. A fill
// beat writes two rows of 16 columns into two banks at once.
module me_window_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire         fill_strip,
    input  wire [8:0]   fill_beat,
    input  wire [6:0]   fill_column,
    input  wire [255:0] fill_data,

    input  wire         rd_en,
    input  wire [3:0]   rd_group,
    input  wire [6:0]   rd_row,
    output wire [255:0] rd_row0,
    output wire [255:0] rd_row1
);

    // fill address
    wire [5:0] fill_pair = fill_strip ? fill_beat[5:0] : fill_beat[8:3];
    wire [6:0] column = fill_strip ? fill_column : {fill_beat[2:0], 4'b0000};
    wire [7:0] fill_word = {fill_pair, column[6:5]};

    // Reads win over fills. The schedule never lets them meet.
    wire fill_write = fill_valid & ~rd_en;
    assign fill_ready = ~rd_en;

`ifndef SYNTHESIS
    // Checks start after the first reset. The flag has a start value because
    // from a random start nothing else shows that the reset has not yet
    // reached this logic.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert (!(fill_valid && rd_en))
            else $error("window fill and read in one cycle");
        end
    end
`endif

    // read rows per macro
    wire [5:0] even_pair = rd_row[6:1] + {5'b00000, rd_row[0]};
    wire [5:0] odd_pair = rd_row[6:1];

    // bank data, indexed by bank
    wire [63:0] even_data [0:3];
    wire [63:0] odd_data [0:3];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] BANK = bank;
            wire [1:0] offset = BANK - rd_group[1:0];
            wire [3:0] group = rd_group + {2'b00, offset};
            wire selected = fill_write & (column[4] == BANK[1]);
            wire [63:0] even_fill = fill_data[64 * (bank % 2) +: 64];
            wire [63:0] odd_fill = fill_data[128 + 64 * (bank % 2) +: 64];
            wire [7:0] even_address = rd_en ? {even_pair, group[3:2]} : fill_word;
            wire [7:0] odd_address = rd_en ? {odd_pair, group[3:2]} : fill_word;

            me_sram_256x64 u_even (
                .clk        (clk),
                .rst        (rst),
                .scan_en    (scan_en),
                .enable     (rd_en | selected),
                .write      (~rd_en),
                .address    (even_address),
                .write_data (even_fill),
                .read_data  (even_data[bank])
            );

            me_sram_256x64 u_odd (
                .clk        (clk),
                .rst        (rst),
                .scan_en    (scan_en),
                .enable     (rd_en | selected),
                .write      (~rd_en),
                .address    (odd_address),
                .write_data (odd_fill),
                .read_data  (odd_data[bank])
            );
        end
    endgenerate

    // Track the first bank and the row parity of each read, so the output
    // lines up with the read data three cycles later.
    reg [2:0] order_d1;
    reg [2:0] order_d2;
    reg [2:0] order_d3;

    always @(posedge clk) begin
        if (rd_en) begin
            order_d1 <= {rd_row[0], rd_group[1:0]};
        end
        order_d2 <= order_d1;
        order_d3 <= order_d2;
    end

    // rotate banks into column order
    genvar chunk;
    generate
        for (chunk = 0; chunk < 4; chunk = chunk + 1) begin : g_chunk
            localparam [1:0] CHUNK = chunk;
            wire [1:0] source = order_d3[1:0] + CHUNK;
            wire [63:0] even_chunk = even_data[source];
            wire [63:0] odd_chunk = odd_data[source];

            assign rd_row0[64 * chunk +: 64] = order_d3[2] ? odd_chunk : even_chunk;
            assign rd_row1[64 * chunk +: 64] = order_d3[2] ? even_chunk : odd_chunk;
        end
    endgenerate

endmodule
