// Window sum proof top
module slot_sum_proof
  import ep_pkg::*;
(
  input logic           clk,
  input logic           rst_n,
  input logic           test_mode,
  input slot_event_t    slot_event,
  input word_tag_t      slot_tag,
  input word_decision_t decision
);

  bin_event_t  bin_rtl;
  bin_event_t  bin_patched;
  peak_event_t peak_rtl;
  peak_event_t peak_patched;

  event_slot u_rtl (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .slot_event (slot_event),
    .slot_tag   (slot_tag),
    .decision   (decision),
    .bin_event  (bin_rtl),
    .peak_event (peak_rtl)
  );

  event_slot_patched u_patched (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .slot_event (slot_event),
    .slot_tag   (slot_tag),
    .decision   (decision),
    .bin_event  (bin_patched),
    .peak_event (peak_patched)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // compare every field of a valid event
  // The data fields of an event that is not valid come from registers without
  // reset, so they are left out.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      bin_valid: assert (bin_rtl.valid == bin_patched.valid);
      peak_valid: assert (peak_rtl.valid == peak_patched.valid);
      if (bin_rtl.valid) begin
        bin_fields: assert (bin_rtl == bin_patched);
      end
      if (peak_rtl.valid) begin
        peak_fields: assert (peak_rtl == peak_patched);
      end
    end
  end

endmodule
