// Event slot
module event_slot
  import ep_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  slot_event_t    slot_event,
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_tag_t      slot_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  word_decision_t decision,
  output bin_event_t     bin_event,
  output peak_event_t    peak_event
);

  // gate each stage on the valid of the stage before
  logic [3:0] stage_enable;
  logic [3:0] stage_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : u_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // divide one restoring step on magnitudes
  function automatic logic [25:0] divide_step(input logic [24:0] remainder, input logic [24:0] divisor);
    logic [25:0] trial;
    trial = {1'b0, remainder} - {1'b0, divisor};
    if (trial[25]) begin
      return {1'b0, remainder};
    end
    return {1'b1, trial[24:0]};
  endfunction

  // The quotient stays below 128, so after the step for bit k the remainder is below the divisor
  // times 2^k and the registers keep only that many bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] step_6;
  logic [25:0] step_5;
  logic [25:0] step_4;
  logic [25:0] step_3;
  logic [25:0] step_2;
  logic [25:0] step_1;
  logic [25:0] step_0;
  /* verilator lint_on UNUSEDSIGNAL */

  // reduce the window to a sum and a carry word, find the bin index and quotient bit 6
  logic        peak_valid_1;
  logic        bin_valid_1;
  logic [19:0] area_sum_1;
  logic [19:0] area_carry_1;
  logic [19:0] index_1;
  logic        below_zero_1;
  logic [2:0]  width_1;
  logic [4:0]  stamp_1;
  logic [15:0] extraction_1;
  logic [23:0] remainder_1;
  logic [17:0] divisor_1;
  logic        quotient_1;
  logic        numerator_negative_1;
  logic        fraction_negative_1;

  logic [19:0] sample_index;
  logic [24:0] magnitude;
  logic [6:0][19:0] term;
  logic [39:0] level_a;
  logic [39:0] level_b;
  logic [39:0] level_c;
  logic [39:0] level_d;
  logic [39:0] level_e;

  // add three words into a sum word and a carry word
  function automatic logic [39:0] compress(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [19:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[18:0], 1'b0, a ^ b ^ c};
  endfunction

  // Reduce the seven window samples in carry-save adders only
  // A carry chain here came out 26 cells deep and bound the slot at 8.000 ns,
  // so the one 20-bit add waits for the next stage, which has room for it.
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      term[i] = 20'(signed'(slot_event.window[i]));
    end
  end

  assign level_a = compress(term[0], term[1], term[2]);
  assign level_b = compress(term[3], term[4], term[5]);
  assign level_c = compress(level_a[19:0], level_a[39:20], level_b[19:0]);
  assign level_d = compress(level_c[19:0], level_c[39:20], level_b[39:20]);
  assign level_e = compress(level_d[19:0], level_d[39:20], term[6]);

  assign stage_enable[0] = slot_event.valid & (decision.peak | decision.spectrum);
  assign sample_index = {slot_tag.word_index, slot_event.lane};
  assign magnitude = slot_event.numerator[24] ? 25'(-slot_event.numerator) : 25'(slot_event.numerator);
  assign step_6 = divide_step(magnitude, {1'b0, slot_event.denominator, 6'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid_1 <= 1'b0;
      bin_valid_1 <= 1'b0;
    end else begin
      peak_valid_1 <= slot_event.valid & decision.peak;
      bin_valid_1 <= slot_event.valid & decision.spectrum;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    area_sum_1 <= level_e[19:0];
    area_carry_1 <= level_e[39:20];
    index_1 <= sample_index - 20'(slot_event.fraction_negative);
    below_zero_1 <= (sample_index == 20'd0) & slot_event.fraction_negative;
    width_1 <= decision.width_log2;
    stamp_1 <= slot_tag.stamp;
    extraction_1 <= slot_tag.extraction;
    divisor_1 <= slot_event.denominator;
    numerator_negative_1 <= slot_event.numerator[24];
    fraction_negative_1 <= slot_event.fraction_negative;
    quotient_1 <= step_6[25];
    remainder_1 <= step_6[23:0];
  end

  // add the area, map the bin to its bank, find quotient bits 5 and 4
  logic        peak_valid_2;
  logic        bin_valid_2;
  logic [19:0] area_2;
  logic [2:0]  bank_2;
  logic [9:0]  address_2;
  logic [4:0]  stamp_2;
  logic [15:0] extraction_2;
  logic [19:0] index_2;
  logic        below_zero_2;
  logic [21:0] remainder_2;
  logic [17:0] divisor_2;
  logic [2:0]  quotient_2;
  logic        numerator_negative_2;
  logic        fraction_negative_2;

  logic [19:0] bin;
  logic        bin_in_range;

  assign stage_enable[1] = peak_valid_1 | bin_valid_1;
  assign bin = index_1 >> width_1;
  assign bin_in_range = ~below_zero_1 & (bin[19:13] == 7'd0);
  assign step_5 = divide_step({1'b0, remainder_1}, {2'b0, divisor_1, 5'b0});
  assign step_4 = divide_step(step_5[24:0], {3'b0, divisor_1, 4'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid_2 <= 1'b0;
      bin_valid_2 <= 1'b0;
    end else begin
      peak_valid_2 <= peak_valid_1;
      bin_valid_2 <= bin_valid_1 & bin_in_range;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    area_2 <= area_sum_1 + area_carry_1;
    bank_2 <= bin[2:0] ^ bin[5:3] ^ bin[8:6] ^ bin[11:9];
    address_2 <= bin[12:3];
    stamp_2 <= stamp_1;
    extraction_2 <= extraction_1;
    index_2 <= index_1;
    below_zero_2 <= below_zero_1;
    divisor_2 <= divisor_1;
    numerator_negative_2 <= numerator_negative_1;
    fraction_negative_2 <= fraction_negative_1;
    quotient_2 <= {quotient_1, step_5[25], step_4[25]};
    remainder_2 <= step_4[21:0];
  end

  assign bin_event.valid = bin_valid_2;
  assign bin_event.bank = bank_2;
  assign bin_event.address = address_2;
  assign bin_event.area = area_2;
  assign bin_event.stamp = stamp_2;

  // find quotient bits 3 and 2
  logic        peak_valid_3;
  logic [19:0] area_3;
  logic [4:0]  stamp_3;
  logic [15:0] extraction_3;
  logic [19:0] index_3;
  logic        below_zero_3;
  logic [19:0] remainder_3;
  logic [17:0] divisor_3;
  logic [4:0]  quotient_3;
  logic        numerator_negative_3;
  logic        fraction_negative_3;

  assign stage_enable[2] = peak_valid_2;
  assign step_3 = divide_step({3'b0, remainder_2}, {4'b0, divisor_2, 3'b0});
  assign step_2 = divide_step(step_3[24:0], {5'b0, divisor_2, 2'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid_3 <= 1'b0;
    end else begin
      peak_valid_3 <= peak_valid_2;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    area_3 <= area_2;
    stamp_3 <= stamp_2;
    extraction_3 <= extraction_2;
    index_3 <= index_2;
    below_zero_3 <= below_zero_2;
    divisor_3 <= divisor_2;
    numerator_negative_3 <= numerator_negative_2;
    fraction_negative_3 <= fraction_negative_2;
    quotient_3 <= {quotient_2, step_3[25], step_2[25]};
    remainder_3 <= step_2[19:0];
  end

  // find quotient bits 1 and 0, sign the fraction
  logic        peak_valid_4;
  logic [27:0] position_4;
  logic [19:0] area_4;
  logic [4:0]  stamp_4;
  logic [15:0] extraction_4;

  logic [6:0] quotient;
  logic [7:0] fraction;

  assign stage_enable[3] = peak_valid_3;
  assign step_1 = divide_step({5'b0, remainder_3}, {6'b0, divisor_3, 1'b0});
  assign step_0 = divide_step(step_1[24:0], {7'b0, divisor_3});
  assign quotient = {quotient_3, step_1[25], step_0[25]};
  assign fraction = numerator_negative_3 ? -{1'b0, quotient} : {1'b0, quotient};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid_4 <= 1'b0;
    end else begin
      peak_valid_4 <= peak_valid_3;
    end
  end

  // Take the upper position bits from the lane's sign test, which the check below holds to the quotient.
  // An apex at i = 0 with a negative fraction gets position 0.
  always_ff @(posedge stage_clk[3]) begin
    position_4 <= below_zero_3 ? 28'd0 : {index_3, fraction};
    area_4 <= area_3;
    stamp_4 <= stamp_3;
    extraction_4 <= extraction_3;
  end

  assign peak_event.valid = peak_valid_4;
  assign peak_event.position = position_4;
  assign peak_event.area = area_4;
  assign peak_event.extraction = extraction_4;
  assign peak_event.stamp = stamp_4;

  // check the divider range and the lane's sign test
  /* verilator lint_off SYNCASYNCNET */
  divider_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    slot_event.valid && decision.peak |-> ({7'b0, slot_event.denominator} << 7) > magnitude
  ) else $error("event_slot: fraction of %0d / %0d is beyond 127", slot_event.numerator, slot_event.denominator);

  fraction_sign: assert property (
    @(posedge clk) disable iff (!rst_n)
    peak_valid_3 |-> (numerator_negative_3 && quotient != 7'd0) == fraction_negative_3
  ) else $error("event_slot: fraction_negative %0b disagrees with quotient %0d", fraction_negative_3, quotient);
  /* verilator lint_on SYNCASYNCNET */

endmodule
