// Single-port 256x64 SRAM

module vtx_sram_1p_256x64 (
  input  logic        clk,
  input  logic        read_clk,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & write),
    .A_REN       (en & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // The macro's read data settles late in the cycle, so it goes straight into this register,
  // whose clock the user opens in the cycle after a read.
  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

endmodule
