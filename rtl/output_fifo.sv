// Output FIFO between core and link clocks
module output_fifo
  import ep_pkg::*;
#(
  parameter int DEPTH_LOG2 = 4
) (
  input  logic      write_clk,
  input  logic      write_run,
  input  logic      test_mode,
  input  out_word_t write_word,
  input  logic      write_valid,
  output logic      write_ready,
  input  logic      read_clk,
  input  logic      read_run,
  output out_word_t read_word,
  output logic      read_valid,
  input  logic      read_take
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  out_word_t [DEPTH-1:0] entry;

  logic                push;
  logic                full;
  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_binary_next;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_gray_next;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic [DEPTH_LOG2:0] full_pattern;

  logic                pop;
  logic                empty;
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_binary_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_next;
  logic [DEPTH_LOG2:0] read_gray_synced;

  // write pointer
  assign push = write_valid && !full;
  assign write_ready = !full;
  assign write_binary_next = write_binary + (DEPTH_LOG2 + 1)'(push);
  assign write_gray_next = (write_binary_next >> 1) ^ write_binary_next;
  assign full_pattern = {~read_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_synced[DEPTH_LOG2-2:0]};

  // Clear the write half synchronously while it is stopped, with full held high
  // so that it takes no word.
  always_ff @(posedge write_clk) begin
    if (!write_run) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= write_gray_next == full_pattern;
    end
  end

  // bring the read pointer over
  sync_2ff #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_read_sync (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // storage, one gated entry per address
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic      entry_enable;
    logic      entry_clk;
    out_word_t value;

    assign entry_enable = push && (write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i));

    clock_gate u_gate (
      .clk(write_clk),
      .enable(entry_enable),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_word;
    end

    assign entry[i] = value;
  end

  // read pointer
  assign pop = read_take && !empty;
  assign read_valid = !empty;
  assign read_binary_next = read_binary + (DEPTH_LOG2 + 1)'(pop);
  assign read_gray_next = (read_binary_next >> 1) ^ read_binary_next;

  // clear the read half while it is stopped
  always_ff @(posedge read_clk) begin
    if (!read_run) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= read_gray_next == write_gray_synced;
    end
  end

  // bring the write pointer over
  sync_2ff #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_write_sync (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign read_word = entry[read_binary[DEPTH_LOG2-1:0]];

endmodule
