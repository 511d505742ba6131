// Control registers and their AXI4-Lite slave, on the control clock.
//
// The write address and the write data are held apart, each in its own
// register, and the write takes place on the edge after both are held, which
// also raises its response. One write and one read are outstanding at most.
// The register set reaches the core directly, and the core clears COMMIT
// through take when it has copied the set.
module me_control_regs #(
    parameter ROW_WIDTH = 8
) (
    input  wire        ctl_clk,
    input  wire        ctl_rst,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    output wire [13:0] set_picture,
    output wire [7:0]  set_lambda,
    output wire [95:0] set_warp,
    output wire        commit,
    input  wire        take,
    input  wire        wait_commit,
    input  wire        tile_outside,
    output wire        outside_clear
);

    localparam [31:0] ID_VALUE = 32'h534D_4501;
    localparam [13:0] PICTURE_RESET = 14'h1102;

    localparam [9:0] WORD_ID = 10'h000;
    localparam [9:0] WORD_COMMIT = 10'h001;
    localparam [9:0] WORD_STATUS = 10'h002;
    localparam [9:0] WORD_CONFIG = 10'h003;
    localparam [9:0] WORD_PICTURE = 10'h004;
    localparam [9:0] WORD_LAMBDA = 10'h005;

    // Write channel state
    reg        aw_held;
    reg [9:0]  aw_word;
    reg        w_held;
    reg [15:0] w_data;
    reg [1:0]  w_strb;
    reg        b_pending;

    // Read channel state
    reg        r_pending;

    // Registers
    reg        commit_bit;
    reg [13:0] picture;
    reg [7:0]  lambda;
    reg [95:0] warp;

    // Handshakes
    wire aw_take = s_axi_awvalid & s_axi_awready;
    wire w_take = s_axi_wvalid & s_axi_wready;
    wire ar_take = s_axi_arvalid & s_axi_arready;
    wire write_now = aw_held & w_held;
    wire set_open = write_now & ~commit_bit;

    // The handshake outputs are forced low by the reset itself, because the
    // registers behind them only see it one edge later.
    assign s_axi_awready = ~ctl_rst & ~aw_held & ~b_pending;
    assign s_axi_wready = ~ctl_rst & ~w_held & ~b_pending;
    assign s_axi_bvalid = ~ctl_rst & b_pending;
    assign s_axi_arready = ~ctl_rst & ~r_pending;
    assign s_axi_rvalid = ~ctl_rst & r_pending;
    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

    // Write address and data
    always @(posedge ctl_clk) begin
        if (ctl_rst) begin
            aw_held <= 1'b0;
        end else if (aw_take) begin
            aw_held <= 1'b1;
        end else if (write_now) begin
            aw_held <= 1'b0;
        end
    end

    always @(posedge ctl_clk) begin
        if (aw_take) begin
            aw_word <= s_axi_awaddr[11:2];
        end
    end

    always @(posedge ctl_clk) begin
        if (ctl_rst) begin
            w_held <= 1'b0;
        end else if (w_take) begin
            w_held <= 1'b1;
        end else if (write_now) begin
            w_held <= 1'b0;
        end
    end

    always @(posedge ctl_clk) begin
        if (w_take) begin
            w_data <= s_axi_wdata[15:0];
            w_strb <= s_axi_wstrb[1:0];
        end
    end

    // Write response
    always @(posedge ctl_clk) begin
        if (ctl_rst) begin
            b_pending <= 1'b0;
        end else if (write_now) begin
            b_pending <= 1'b1;
        end else if (s_axi_bready) begin
            b_pending <= 1'b0;
        end
    end

    // COMMIT, where the core's take wins over a write of 1
    always @(posedge ctl_clk) begin
        if (ctl_rst) begin
            commit_bit <= 1'b0;
        end else if (take) begin
            commit_bit <= 1'b0;
        end else if (write_now && aw_word == WORD_COMMIT && w_strb[0] && w_data[0]) begin
            commit_bit <= 1'b1;
        end
    end

    // TILE_OUTSIDE clear, for the control cycle that ends with the write. The
    // core's flag is cleared while it is high, so a new event on the write's
    // own edge stays set. The flag lives in the core, so the control reset
    // clears it from here as well.
    assign outside_clear = ctl_rst | (write_now && aw_word == WORD_STATUS && w_strb[0] && w_data[1]);

    // Register set, frozen while COMMIT is set
    always @(posedge ctl_clk) begin
        if (ctl_rst) begin
            picture <= PICTURE_RESET;
        end else if (set_open && aw_word == WORD_PICTURE) begin
            if (w_strb[0]) begin
                picture[7:0] <= w_data[7:0];
            end
            if (w_strb[1]) begin
                picture[13:8] <= w_data[13:8];
            end
        end
    end

    always @(posedge ctl_clk) begin
        if (ctl_rst) begin
            lambda <= 8'd0;
        end else if (set_open && aw_word == WORD_LAMBDA && w_strb[0]) begin
            lambda <= w_data[7:0];
        end
    end

    integer index;

    always @(posedge ctl_clk) begin
        for (index = 0; index < 6; index = index + 1) begin
            if (ctl_rst) begin
                warp[16 * index +: 16] <= 16'd0;
            end else if (set_open && aw_word[9:3] == 7'd1 && aw_word[2:0] == index[2:0]) begin
                if (w_strb[0]) begin
                    warp[16 * index +: 8] <= w_data[7:0];
                end
                if (w_strb[1]) begin
                    warp[16 * index + 8 +: 8] <= w_data[15:8];
                end
            end
        end
    end

    assign set_warp = warp;
    assign set_picture = picture;
    assign set_lambda = lambda;
    assign commit = commit_bit;

    // Read data
    reg [31:0] read_value;

    always @(*) begin
        case (s_axi_araddr[11:2])
            WORD_ID: read_value = ID_VALUE;
            WORD_COMMIT: read_value = {31'd0, commit_bit};
            WORD_STATUS: read_value = {30'd0, tile_outside, wait_commit};
            WORD_CONFIG: read_value = ROW_WIDTH & 32'hF;
            WORD_PICTURE: read_value = {18'd0, picture};
            WORD_LAMBDA: read_value = {24'd0, lambda};
            10'h008: read_value = {16'd0, warp[15:0]};
            10'h009: read_value = {16'd0, warp[31:16]};
            10'h00A: read_value = {16'd0, warp[47:32]};
            10'h00B: read_value = {16'd0, warp[63:48]};
            10'h00C: read_value = {16'd0, warp[79:64]};
            10'h00D: read_value = {16'd0, warp[95:80]};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge ctl_clk) begin
        if (ctl_rst) begin
            r_pending <= 1'b0;
        end else if (ar_take) begin
            r_pending <= 1'b1;
        end else if (s_axi_rready) begin
            r_pending <= 1'b0;
        end
    end

    always @(posedge ctl_clk) begin
        if (ar_take) begin
            s_axi_rdata <= read_value;
        end
    end

endmodule
