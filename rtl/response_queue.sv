// Response queue
module response_queue #(
  parameter int DEPTH_LOG2 = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [63:0] push_word,
  output logic        push_ready,
  output logic [63:0] pop_word,
  output logic        pop_valid,
  input  logic        pop
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [DEPTH-1:0][63:0] entry;

  logic [DEPTH_LOG2-1:0] write_index;
  logic [DEPTH_LOG2-1:0] read_index;
  logic [DEPTH_LOG2:0]   fill;
  logic                  write;
  logic                  read;

  assign push_ready = fill != (DEPTH_LOG2 + 1)'(DEPTH);
  assign pop_valid = fill != '0;
  assign write = push && push_ready;
  assign read = pop && pop_valid;

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_index <= write_index + 1'b1;
      end
      if (read) begin
        read_index <= read_index + 1'b1;
      end
      if (write && !read) begin
        fill <= fill + 1'b1;
      end else if (read && !write) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // storage, one gated entry per address
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && (write_index == DEPTH_LOG2'(i))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_word;
    end

    assign entry[i] = value;
  end

  assign pop_word = entry[read_index];

endmodule
