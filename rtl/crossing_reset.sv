// Crossing resets
module crossing_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic link_clk,
  input  logic link_rst_n,
  output logic core_link_up,
  output logic core_half_run,
  output logic link_half_run
);

  logic core_stopped;
  logic core_cleared;
  logic core_echo;
  logic link_stopped;
  logic link_cleared;
  logic link_echo;
  logic link_core_up;

  // Each domain sees the other's reset only through a synchroniser, and a
  // half of a crossing is cleared only synchronously, while it is stopped.
  // A half stops at once when it sees the other domain down. A half whose own
  // domain is reset keeps its pointers until the echo shows that the other
  // side has stopped, so the running side never reads a pointer or toggle
  // that is being cleared.

  // note the first clear after each core reset
  always_ff @(posedge core_clk) begin
    core_stopped <= !core_half_run;
  end

  // The up flag rises one edge after the half was cleared, so that the cleared
  // pointers have crossed before the other side restarts on it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_cleared <= 1'b0;
    end else if (core_stopped) begin
      core_cleared <= 1'b1;
    end
  end

  // same for the link
  always_ff @(posedge link_clk) begin
    link_stopped <= !link_half_run;
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_cleared <= 1'b0;
    end else if (link_stopped) begin
      link_cleared <= 1'b1;
    end
  end

  // up flags across, and their echoes back
  sync_2ff u_core_link_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(link_cleared),
    .q(core_link_up)
  );

  sync_2ff u_link_echo_sync (
    .clk(link_clk),
    .rst_n(1'b1),
    .d(core_link_up),
    .q(link_echo)
  );

  sync_2ff u_link_core_sync (
    .clk(link_clk),
    .rst_n(1'b1),
    .d(core_cleared),
    .q(link_core_up)
  );

  sync_2ff u_core_echo_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(link_core_up),
    .q(core_echo)
  );

  // run while the other side is up and has seen this side up
  assign core_half_run = core_link_up && core_echo;
  assign link_half_run = link_core_up && link_echo;

endmodule
