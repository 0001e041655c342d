// Open clock gate cell
module sg13g2_slgcp_1 (
  output logic GCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic GATE,
  input  logic SCE,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic CLK
);

  // The window sum proofs read every clock gate as open. The gating is the
  // same in both forms of the slot and the proofs are about the sum.
  assign GCLK = CLK;

endmodule
