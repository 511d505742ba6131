// Current macroblock buffers: two 128x64 SRAMs with five client ports
//
// Words 0 to 31 of a buffer hold the macroblock and words 32 to 63 its
// prediction. The sequencer gives each buffer to one client at a time, so
// the per-buffer request is a plain OR of the clients that name it. Each read
// port remembers which buffer it asked for and picks that buffer's data
// three cycles later.
module me_cur_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire         fill_buf,
    input  wire [3:0]   fill_row,
    input  wire [127:0] fill_data,

    input  wire         eng_rd_en,
    input  wire         eng_rd_buf,
    input  wire [4:0]   eng_rd_word,
    output wire [63:0]  eng_rd_data,

    input  wire         eng_wr_en,
    input  wire         eng_wr_buf,
    input  wire [4:0]   eng_wr_word,
    input  wire [63:0]  eng_wr_data,

    input  wire         gmc_rd_en,
    input  wire         gmc_rd_buf,
    input  wire [4:0]   gmc_rd_word,
    output wire [63:0]  gmc_rd_data,

    input  wire         gmc_wr_en,
    input  wire         gmc_wr_buf,
    input  wire [4:0]   gmc_wr_word,
    input  wire [63:0]  gmc_wr_data,

    input  wire         out_rd_en,
    input  wire         out_rd_buf,
    input  wire [4:0]   out_rd_word,
    output wire [63:0]  out_rd_data
);

    // Fill writes the low half of a row in the first cycle and the high half
    // in the second, and only then takes the beat.
    reg fill_half;

    always @(posedge clk) begin
        if (rst) begin
            fill_half <= 1'b0;
        end else if (fill_valid) begin
            fill_half <= ~fill_half;
        end
    end

    assign fill_ready = fill_valid & fill_half;

    wire [4:0] fill_word = {fill_row, fill_half};
    wire [63:0] fill_half_data = fill_half ? fill_data[127:64] : fill_data[63:0];

    wire [63:0] read_data [0:1];

    genvar buffer;
    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_buffer
            wire fill_sel = fill_valid & (fill_buf == buffer);
            wire eng_rd_sel = eng_rd_en & (eng_rd_buf == buffer);
            wire eng_wr_sel = eng_wr_en & (eng_wr_buf == buffer);
            wire gmc_rd_sel = gmc_rd_en & (gmc_rd_buf == buffer);
            wire gmc_wr_sel = gmc_wr_en & (gmc_wr_buf == buffer);
            wire out_rd_sel = out_rd_en & (out_rd_buf == buffer);

            wire enable = fill_sel | eng_rd_sel | eng_wr_sel | gmc_rd_sel | gmc_wr_sel | out_rd_sel;
            wire write = fill_sel | eng_wr_sel | gmc_wr_sel;

            // spare words sit at 32 to 63
            wire [6:0] address =
                ({7{fill_sel}} & {2'b00, fill_word})
                | ({7{eng_rd_sel}} & {2'b00, eng_rd_word})
                | ({7{eng_wr_sel}} & {2'b01, eng_wr_word})
                | ({7{gmc_rd_sel}} & {2'b00, gmc_rd_word})
                | ({7{gmc_wr_sel}} & {2'b01, gmc_wr_word})
                | ({7{out_rd_sel}} & {2'b01, out_rd_word});

            wire [63:0] write_data =
                ({64{fill_sel}} & fill_half_data)
                | ({64{eng_wr_sel}} & eng_wr_data)
                | ({64{gmc_wr_sel}} & gmc_wr_data);

`ifndef SYNTHESIS
            // Checks start after the first reset. The flag has a start value
            // because from a random start nothing else shows that the reset
            // has not yet reached this logic.
            reg reset_seen = 1'b0;

            always @(posedge clk) begin
                if (rst) begin
                    reset_seen <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (reset_seen && !rst) begin
                    assert ({2'b00, fill_sel} + {2'b00, eng_rd_sel} + {2'b00, eng_wr_sel} + {2'b00, gmc_rd_sel}
                            + {2'b00, gmc_wr_sel} + {2'b00, out_rd_sel} <= 3'd1)
                    else $error("two clients in current buffer %0d at once", buffer);
                end
            end
`endif

            me_sram_128x64 u_sram (
                .clk        (clk),
                .rst        (rst),
                .scan_en    (scan_en),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (write_data),
                .read_data  (read_data[buffer])
            );
        end
    endgenerate

    // buffer choice per read port, three cycles deep
    reg [2:0] eng_buf_d;
    reg [2:0] gmc_buf_d;
    reg [2:0] out_buf_d;

    always @(posedge clk) begin
        if (eng_rd_en) begin
            eng_buf_d[0] <= eng_rd_buf;
        end
        if (gmc_rd_en) begin
            gmc_buf_d[0] <= gmc_rd_buf;
        end
        if (out_rd_en) begin
            out_buf_d[0] <= out_rd_buf;
        end
        eng_buf_d[2:1] <= eng_buf_d[1:0];
        gmc_buf_d[2:1] <= gmc_buf_d[1:0];
        out_buf_d[2:1] <= out_buf_d[1:0];
    end

    assign eng_rd_data = read_data[eng_buf_d[2]];
    assign gmc_rd_data = read_data[gmc_buf_d[2]];
    assign out_rd_data = read_data[out_buf_d[2]];

endmodule
