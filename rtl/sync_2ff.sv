// Two-flop synchroniser
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifdef EP_LATE_SYNC
  // Simulate late resolution with the testbench's model. Synthesis,
  // equivalence and the mutants never set EP_LATE_SYNC.
  sync_2ff_late #(
    .WIDTH(WIDTH)
  ) u_late (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q)
  );
`else
  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      q <= '0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end
`endif

endmodule
