// Output gate ahead of the FIFO
module output_gate
  import ep_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      link_up,
  input  out_word_t in_word,
  input  logic      in_valid,
  output logic      in_ready,
  output out_word_t out_word,
  output logic      out_valid,
  input  logic      out_ready,
  output logic      drop
);

  logic link_down;
  logic discard;
  logic take;
  logic open;
  logic stale;

  // discard while the link is down and until its open packet ends
  assign link_down = !link_up;
  assign discard = link_down || (stale && open);

  // look ready while discarding so the readout keeps moving
  assign in_ready = discard || out_ready;
  assign out_valid = in_valid && !discard;
  assign out_word = in_word;
  assign take = in_valid && in_ready;
  assign drop = in_valid && discard;

  // track the packet at the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (take) begin
      open <= !in_word.last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (link_down) begin
      stale <= 1'b1;
    end else if (!open || (take && in_word.last)) begin
      stale <= 1'b0;
    end
  end

endmodule
