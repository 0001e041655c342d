// Behavioural model of the 1024x32 two-port SRAM
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [1024];

  // select functional or BIST pins
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [9:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [9:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic        a_clk;
  logic        b_clk;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // Both ports are on the core clock in this design, so a write on one port
  // and a read of the same address on the other meet at one edge. The read
  // then returns unknown data, because the macro has no collision handling.
  // port A
  always_ff @(posedge a_clk) begin
    if (a_men && a_wen)
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    if (a_men && a_ren)
      A_DOUT <= (b_men && b_wen && b_addr == a_addr) ? 'x : memory[a_addr];
  end

  // port B
  always_ff @(posedge b_clk) begin
    if (b_men && b_wen)
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    if (b_men && b_ren)
      B_DOUT <= (a_men && a_wen && a_addr == b_addr) ? 'x : memory[b_addr];
  end

endmodule
