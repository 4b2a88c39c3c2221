// Two-port 256x32 SRAM with a read port (A) and a masked write port (B)

module ec_ram_2p256x32 (
    input  logic        clk,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    output logic [31:0] a_dout,
    input  logic        b_wen,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    input  logic [31:0] b_mask
);

    logic [31:0] b_dout_unused;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (a_ren),
        .A_WEN       (1'b0),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_wen),
        .B_WEN       (b_wen),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout_unused),
        .B_BM        (b_mask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // The macro has no collision handling between its ports.
    always_ff @(posedge clk) begin
        if (a_ren && b_wen) begin
            assert (a_addr != b_addr);
        end
    end

endmodule
