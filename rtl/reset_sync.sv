// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage;
  logic held;

`ifdef EP_LATE_SYNC
  // let a release near the edge resolve late in simulation
  sync_2ff_late u_late (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(held)
  );
`else
  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      held <= 1'b0;
    end else begin
      stage <= 1'b1;
      held <= stage;
    end
  end
`endif

  // let the pin through in test mode
  assign sync_rst_n = test_mode ? rst_n : held;

endmodule
