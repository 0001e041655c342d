// Output stream arbiter
module output_arbiter
  import ep_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  out_word_t   fifo_word,
  input  logic        fifo_valid,
  output logic        fifo_take,
  input  logic [63:0] response_word,
  input  logic        response_valid,
  output logic        response_pop,
  output logic [63:0] out_data,
  output logic [1:0]  out_kind,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam logic [63:0] TRUNCATED = 64'd1;

  logic       load;
  logic       open;
  logic [2:0] closing;

  // refill the output register when it is empty or taken
  assign load = !out_valid || out_ready;

  // Pick closing words first, then a response between packets, then the FIFO.
  // Take no FIFO word in the cycle that the core is seen down, since that
  // cycle starts the closing words.
  assign response_pop = load && (closing == 3'd0) && !open && response_valid;
  assign fifo_take = load && (closing == 3'd0) && !response_pop && fifo_valid && core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_kind <= KIND_PEAK;
      out_last <= 1'b0;
    end else if (load) begin
      if (closing != 3'd0) begin
        out_valid <= 1'b1;
        out_data <= (closing == 3'(STATUS_WORDS)) ? TRUNCATED : '0;
        out_kind <= KIND_STATUS;
        out_last <= closing == 3'd1;
      end else if (response_pop) begin
        out_valid <= 1'b1;
        out_data <= response_word;
        out_kind <= KIND_RESPONSE;
        out_last <= 1'b1;
      end else if (fifo_take) begin
        out_valid <= 1'b1;
        out_data <= fifo_word.data;
        out_kind <= fifo_word.kind;
        out_last <= fifo_word.last;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  // close a packet cut short by a core reset with seven truncated status words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      closing <= 3'd0;
    end else if (!core_ready && open) begin
      open <= 1'b0;
      closing <= 3'(STATUS_WORDS);
    end else if (load && (closing != 3'd0)) begin
      closing <= closing - 3'd1;
    end else if (fifo_take) begin
      open <= !fifo_word.last;
    end
  end

endmodule
