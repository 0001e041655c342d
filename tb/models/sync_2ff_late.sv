// Synchroniser with late resolution
package sync_late_pkg;

  int unsigned seed = 1;
  int unsigned percent = 50;
  longint unsigned changes;
  longint unsigned late_changes;
  bit configured;

  // read the plusargs once per run
  function automatic void configure();
    if (configured)
      return;
    configured = 1;
    void'($value$plusargs("late_sync_seed=%d", seed));
    void'($value$plusargs("late_sync_percent=%d", percent));
    $display("late sync: seed %0d, %0d%% of input changes resolve one cycle late", seed, percent);
  endfunction

  // Give each instance its own seed from its path, so that its draws do not
  // depend on the order in which instances see their clock edges.
  function automatic int unsigned instance_seed(string path);
    int unsigned hash;
    hash = 32'h811c9dc5;
    for (int k = 0; k < path.len(); k++)
      hash = (hash ^ path.getc(k)) * 32'h01000193;
    return hash ^ (seed * 32'h9e3779b9);
  endfunction

endpackage

module sync_2ff_late #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  import sync_late_pkg::*;

  logic [WIDTH-1:0] stage;

  // Draw per bit, so that each bit of a Gray pointer resolves on its own.
  // Only a change in the second half of the cycle before the edge may resolve
  // late, which keeps it behind every change that its source makes a cycle
  // later. A change held back once is taken at the next edge.
  for (genvar k = 0; k < WIDTH; k++) begin : g_bit
    logic resolved;
    realtime changed_at;
    realtime previous_edge;
    bit held_back;
    bit seeded;

    assign stage[k] = resolved;

    // note when the input moved, or the reset was released
    always @(d[k] or posedge rst_n)
      changed_at = $realtime;

    always @(posedge clk)
      previous_edge <= $realtime;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        resolved <= 1'b0;
        held_back = 0;
      end else begin
        if (!seeded) begin
          configure();
          void'($urandom(instance_seed($sformatf("%m"))));
          seeded = 1;
        end
        if (d[k] !== resolved && !held_back) begin
          changes++;
          if ($realtime - changed_at < ($realtime - previous_edge) / 2.0 && $urandom_range(99, 0) < percent) begin
            late_changes++;
            held_back = 1;
          end else begin
            resolved <= d[k];
          end
        end else begin
          resolved <= d[k];
          held_back = 0;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      q <= '0;
    else
      q <= stage;
  end

endmodule
