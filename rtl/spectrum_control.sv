// Accumulation control
module spectrum_control
  import ep_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_tag_t      det_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  acc_settings_t  settings,
  input  logic           clearing,
  input  logic           banks_idle,
  input  logic           readout_done,
  output word_decision_t decision,
  output logic           sweep_start,
  output logic [15:0]    accumulated,
  output logic           skipped,
  output acc_state_t     state
);

  // The last accumulated events reach the queues 5 cycles after the end
  // point and show in the registered idle flag 2 cycles later. Waiting 12
  // cycles leaves a margin of 5 for added pipeline stages.
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [1:0] {
    EXTRACTION_NONE,
    EXTRACTION_PEAK,
    EXTRACTION_ACCUMULATED
  } kind_t;

  logic           marker;
  acc_settings_t  marker_settings;
  logic           in_extraction;
  logic           index_overrun;
  logic [15:0]    word_index;
  kind_t          kind;
  kind_t          kind_next;
  logic           accumulating;
  logic           accumulating_next;
  logic           ending;
  logic           ending_next;
  logic [15:0]    count;
  logic [15:0]    count_next;
  logic [2:0]     width_log2;
  logic [2:0]     width_next;
  logic [15:0]    extractions;
  logic [15:0]    extractions_next;
  logic           skip_marker;
  logic           end_point;
  logic           word_valid;
  word_decision_t word_decision;
  word_decision_t decision_delayed;
  logic [3:0]     drain;
  logic           drained;
  logic           sweep_issued;
  logic           idle_registered;

  // Register the word tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 1'b0;
      marker_settings <= '0;
      in_extraction <= 1'b0;
      index_overrun <= 1'b0;
      word_index <= '0;
    end else begin
      marker <= det_tag.marker;
      marker_settings <= settings;
      in_extraction <= det_tag.in_extraction;
      index_overrun <= det_tag.index_overrun;
      word_index <= det_tag.word_index;
    end
  end

  // Decide the extraction of each word
  // The ending flag runs from the end point until the last status word has
  // been taken, and every marker in that span starts a skipped extraction.
  always_comb begin
    kind_next = kind;
    accumulating_next = accumulating;
    ending_next = ending;
    count_next = count;
    width_next = width_log2;
    extractions_next = extractions;
    skip_marker = 1'b0;
    end_point = 1'b0;

    if (marker) begin
      if (accumulating) begin
        if (count >= extractions) begin
          kind_next = EXTRACTION_NONE;
          accumulating_next = 1'b0;
          ending_next = 1'b1;
          skip_marker = 1'b1;
          end_point = 1'b1;
        end else begin
          kind_next = EXTRACTION_ACCUMULATED;
          count_next = count + 16'd1;
        end
      end else if (ending) begin
        kind_next = EXTRACTION_NONE;
        skip_marker = 1'b1;
      end else begin
        width_next = marker_settings.width_log2;
        extractions_next = marker_settings.extractions;
        if (!marker_settings.spectrum) begin
          kind_next = EXTRACTION_PEAK;
        end else if (clearing) begin
          kind_next = EXTRACTION_NONE;
          skip_marker = 1'b1;
        end else begin
          kind_next = EXTRACTION_ACCUMULATED;
          accumulating_next = 1'b1;
          count_next = 16'd1;
        end
      end
    end else if (accumulating && kind == EXTRACTION_ACCUMULATED && count >= extractions
                 && 20'(word_index) >= (20'd512 << width_log2)) begin
      // The word holding sample 8192 W + 3 is still accumulated.
      kind_next = EXTRACTION_NONE;
      accumulating_next = 1'b0;
      ending_next = 1'b1;
      end_point = 1'b1;
    end

    if (readout_done) begin
      ending_next = 1'b0;
    end

    word_valid = in_extraction && !index_overrun;
    word_decision.peak = word_valid && (kind_next == EXTRACTION_PEAK);
    word_decision.spectrum = word_valid
                             && (marker ? (kind_next == EXTRACTION_ACCUMULATED) : (kind == EXTRACTION_ACCUMULATED));
    word_decision.width_log2 = width_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= EXTRACTION_NONE;
      accumulating <= 1'b0;
      ending <= 1'b0;
      count <= '0;
      width_log2 <= '0;
      extractions <= '0;
      skipped <= 1'b0;
    end else begin
      kind <= kind_next;
      accumulating <= accumulating_next;
      ending <= ending_next;
      count <= readout_done ? 16'd0 : count_next;
      width_log2 <= width_next;
      extractions <= extractions_next;
      skipped <= skip_marker;
    end
  end

  // Delay the decision to the compaction output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_delayed <= '0;
      decision <= '0;
    end else begin
      decision_delayed <= word_decision;
      decision <= decision_delayed;
    end
  end

  // Start the sweep once the last event has retired
  assign drained = (drain == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      sweep_issued <= 1'b0;
      sweep_start <= 1'b0;
      idle_registered <= 1'b0;
      accumulated <= '0;
    end else begin
      idle_registered <= banks_idle;
      sweep_start <= 1'b0;
      if (end_point) begin
        drain <= 4'(DRAIN_CYCLES);
        sweep_issued <= 1'b0;
        accumulated <= count_next;
      end else if (!drained) begin
        drain <= drain - 4'd1;
      end else if (ending && !sweep_issued && idle_registered) begin
        sweep_start <= 1'b1;
        sweep_issued <= 1'b1;
      end
    end
  end

  assign state.accumulating = accumulating;
  assign state.readout = ending;
  assign state.clearing = clearing;
  assign state.count = count;

endmodule
