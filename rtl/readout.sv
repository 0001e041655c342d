// Spectrum readout and output merge
module readout
  import ep_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   sweep_start,
  input  logic [15:0]            accumulated,
  output logic                   readout_done,
  output logic [BANKS-1:0]       sweep_read,
  output logic [9:0]             sweep_address,
  input  logic [BANKS-1:0]       sweep_valid,
  input  logic [BANKS-1:0][31:0] sweep_data,
  input  count_inc_t             count_inc,
  input  out_word_t              peak_word,
  input  logic                   peak_valid,
  output logic                   peak_ready,
  output out_word_t              out_word,
  output logic                   out_valid,
  input  logic                   out_ready
);

  localparam int COUNTERS = BANKS + 4;
  localparam int DROPPED = BANKS;
  localparam int PEAK_DROPS = BANKS + 1;
  localparam int SKIPPED = BANKS + 2;
  localparam int OUTPUT_DROPS = BANKS + 3;

  typedef enum logic [1:0] {
    IDLE,
    SPECTRUM,
    STATUS
  } phase_t;

  phase_t                   phase;
  logic [15:0]              extractions;
  logic [31:0]              spectrum_number;

  logic [10:0]              issue_address;
  logic                     issue;
  logic [1:0]               in_flight;
  logic [1:0]               buffered;
  logic                     write_slot;
  logic                     read_slot;
  logic [BANKS-1:0][31:0]   buffer [2];
  logic                     capture;

  logic [9:0]               emit_address;
  logic [1:0]               emit_word;
  logic [2:0]               status_index;
  logic                     packet_open;
  logic                     final_pending;

  logic                     load;
  logic                     spectrum_ready;
  logic                     take_spectrum;
  logic                     take_peak;
  logic                     emit_entry_done;
  logic [2:0]               fold;
  out_word_t                spectrum_word;
  out_word_t                status_word;

  logic [31:0]              counter [COUNTERS];
  logic [3:0]               increment [COUNTERS];
  logic [COUNTERS-1:0]      counter_clear;

  // Start and end the readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      extractions <= '0;
      spectrum_number <= '0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= 1'b0;
      if (phase == IDLE && sweep_start) begin
        phase <= SPECTRUM;
        extractions <= accumulated;
      end
      if (take_spectrum && phase == SPECTRUM && emit_entry_done && emit_address == 10'd1023) begin
        phase <= STATUS;
      end
      if (take_spectrum && phase == STATUS && status_index == 3'd6) begin
        phase <= IDLE;
      end
      if (final_pending && out_ready) begin
        readout_done <= 1'b1;
        spectrum_number <= spectrum_number + 32'd1;
      end
    end
  end

  // Issue one bank address while a buffer entry is free
  // Each bank takes its own copy of the read strobe, so that no one register
  // drives the queue and update control of all eight banks across the strip.
  assign issue = (phase == SPECTRUM) && !issue_address[10] && (2'(in_flight + buffered) < 2'd2);
  assign capture = sweep_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_address <= '0;
      in_flight <= '0;
      sweep_read <= '0;
      sweep_address <= '0;
    end else begin
      sweep_read <= {BANKS{issue}};
      sweep_address <= issue_address[9:0];
      if (phase == IDLE) begin
        issue_address <= '0;
      end else if (issue) begin
        issue_address <= issue_address + 11'd1;
      end
      in_flight <= in_flight + 2'(issue) - 2'(capture);
    end
  end

  // Capture the eight banks of one address
  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic                   buffer_clock;
    logic [BANKS-1:0][31:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && (write_slot == 1'(slot))),
      .test_enable (test_mode),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      entry <= sweep_data;
    end

    assign buffer[slot] = entry;
  end

  // Pick two bins of the head entry
  // Bin 8a + j of address a lies in bank j ^ a[2:0] ^ a[5:3] ^ a[8:6].
  assign fold = emit_address[2:0] ^ emit_address[5:3] ^ emit_address[8:6];
  assign emit_entry_done = (emit_word == 2'd3);

  always_comb begin
    spectrum_word.data = {buffer[read_slot][{emit_word, 1'b1} ^ fold], buffer[read_slot][{emit_word, 1'b0} ^ fold]};
    spectrum_word.kind = KIND_SPECTRUM;
    spectrum_word.last = 1'b0;
  end

  // Format the status words
  always_comb begin
    status_word.kind = KIND_STATUS;
    status_word.last = (status_index == 3'd6);
    case (status_index)
      3'd0: status_word.data = {spectrum_number, extractions, 16'd0};
      3'd1: status_word.data = {counter[1], counter[0]};
      3'd2: status_word.data = {counter[3], counter[2]};
      3'd3: status_word.data = {counter[5], counter[4]};
      3'd4: status_word.data = {counter[7], counter[6]};
      3'd5: status_word.data = {counter[PEAK_DROPS], counter[DROPPED]};
      default: status_word.data = {counter[OUTPUT_DROPS], counter[SKIPPED]};
    endcase
  end

  // Merge peaks between packets
  // A started spectrum packet keeps the output until its last status word.
  assign load = !out_valid || out_ready;
  assign spectrum_ready = ((phase == SPECTRUM) && (buffered != 2'd0)) || (phase == STATUS);
  assign take_spectrum = load && spectrum_ready && (packet_open || !peak_valid);
  assign take_peak = load && peak_valid && !packet_open;
  assign peak_ready = take_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
      out_valid <= 1'b0;
      packet_open <= 1'b0;
      final_pending <= 1'b0;
    end else begin
      if (take_spectrum) begin
        out_word <= (phase == STATUS) ? status_word : spectrum_word;
        out_valid <= 1'b1;
        packet_open <= !((phase == STATUS) && (status_index == 3'd6));
      end else if (take_peak) begin
        out_word <= peak_word;
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (take_spectrum && (phase == STATUS) && (status_index == 3'd6)) begin
        final_pending <= 1'b1;
      end else if (out_ready) begin
        final_pending <= 1'b0;
      end
    end
  end

  // Step through entries and status words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      emit_address <= '0;
      emit_word <= '0;
      status_index <= '0;
    end else begin
      if (capture) begin
        write_slot <= !write_slot;
      end
      buffered <= buffered + 2'(capture) - 2'(take_spectrum && (phase == SPECTRUM) && emit_entry_done);
      if (take_spectrum && phase == SPECTRUM) begin
        emit_word <= emit_word + 2'd1;
        if (emit_entry_done) begin
          read_slot <= !read_slot;
          emit_address <= emit_address + 10'd1;
        end
      end
      if (take_spectrum && phase == STATUS) begin
        status_index <= (status_index == 3'd6) ? 3'd0 : status_index + 3'd1;
      end
    end
  end

  // Count per spectrum, cleared as each status word is taken
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      increment[k] = count_inc.queue_overflow[k];
    end
    increment[DROPPED] = count_inc.dropped_apex;
    increment[PEAK_DROPS] = count_inc.peak_drop;
    increment[SKIPPED] = 4'(count_inc.skipped);
    increment[OUTPUT_DROPS] = 4'(count_inc.output_drop);
    for (int k = 0; k < COUNTERS; k++) begin
      counter_clear[k] = take_spectrum && (phase == STATUS) && (status_index == 3'(k / 2 + 1));
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clock;
    logic [31:0] value;
    logic [32:0] total;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((increment[k] != 4'd0) || counter_clear[k]),
      .test_enable (test_mode),
      .gated_clk   (counter_clock)
    );

    assign total = {1'b0, value} + 33'(increment[k]);

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (counter_clear[k]) begin
        value <= 32'(increment[k]);
      end else begin
        value <= total[32] ? '1 : total[31:0];
      end
    end

    assign counter[k] = value;
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // Check that the banks answer together
  assert property (@(posedge clk) disable iff (!rst_n) (sweep_valid == '0) || (sweep_valid == '1))
    else $error("banks answered the sweep in different cycles");

  assert property (@(posedge clk) disable iff (!rst_n) !(capture && buffered == 2'd2))
    else $error("sweep data with no free entry");

  // Check that the copies of the read strobe agree
  assert property (@(posedge clk) disable iff (!rst_n) (sweep_read == '0) || (sweep_read == '1))
    else $error("read strobe copies disagree: %b", $sampled(sweep_read));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
