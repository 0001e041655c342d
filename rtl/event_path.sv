// Event path from detection to the output stream
module event_path
  import ep_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  word_tag_t              det_tag,
  input  lane_apex_t [LANES-1:0] det_apex,
  input  acc_settings_t          det_settings,
  output out_word_t              out_word,
  output logic                   out_valid,
  input  logic                   out_ready,
  input  logic                   output_drop,
  output count_inc_t             count_inc,
  output acc_state_t             state
);

  localparam int CHANNELS = BANKS / 2;

  word_decision_t           decision;
  slot_event_t [SLOTS-1:0]  slot_event;
  word_tag_t                slot_tag;
  logic [3:0]               dropped;
  bin_event_t [SLOTS-1:0]   bin_event;
  logic [SLOTS-1:0]         slot_valid;
  logic [SLOTS-1:0][2:0]    slot_bank;
  peak_event_t [SLOTS-1:0]  peak_event;
  logic [3:0]               peak_drop;
  out_word_t                peak_word;
  logic                     peak_valid;
  logic                     peak_ready;
  bin_event_t [SLOTS-1:0]   channel_event [CHANNELS];
  logic [BANKS-1:0][3:0]    queue_overflow;
  logic [BANKS-1:0]         queue_empty;
  logic [BANKS-1:0]         update_idle;
  logic [BANKS-1:0]         bank_clearing;
  logic [BANKS-1:0]         sweep_valid;
  logic [BANKS-1:0][31:0]   sweep_data;
  logic [BANKS-1:0]         sweep_read;
  logic [9:0]               sweep_address;
  logic                     sweep_start;
  logic [15:0]              accumulated;
  logic                     readout_done;
  logic                     skipped;
  count_inc_t               readout_inc;

  // Accumulation control
  spectrum_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .det_tag      (det_tag),
    .settings     (det_settings),
    .clearing     (|bank_clearing),
    .banks_idle   (&(queue_empty & update_idle)),
    .readout_done (readout_done),
    .decision     (decision),
    .sweep_start  (sweep_start),
    .accumulated  (accumulated),
    .skipped      (skipped),
    .state        (state)
  );

  // Compaction into slots
  compact #(
    .SLOTS (SLOTS)
  ) u_compact (
    .clk        (clk),
    .rst_n      (rst_n),
    .det_tag    (det_tag),
    .det_apex   (det_apex),
    .decision   (decision),
    .slot_event (slot_event),
    .slot_tag   (slot_tag),
    .dropped    (dropped)
  );

  // Event slots
  for (genvar s = 0; s < SLOTS; s++) begin : u_slot
    event_slot u_event_slot (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .slot_event (slot_event[s]),
      .slot_tag   (slot_tag),
      .decision   (decision),
      .bin_event  (bin_event[s]),
      .peak_event (peak_event[s])
    );
  end

  // Send the valid and bank of each slot to every queue
  for (genvar s = 0; s < SLOTS; s++) begin : u_slot_bank
    assign slot_valid[s] = bin_event[s].valid;
    assign slot_bank[s] = bin_event[s].bank;
  end

  // Broadcast the slot events into each bank pair channel
  // Each channel takes its own copy because the row spans the strip. Only the
  // address and area of the copy reach the gates, since each queue registers
  // its own match from the slots.
  for (genvar p = 0; p < CHANNELS; p++) begin : u_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_event[p] <= '0;
      end else begin
        channel_event[p] <= bin_event;
      end
    end
  end

  // Bank queues, updates and memories
  for (genvar k = 0; k < BANKS; k++) begin : u_bank
    logic               head_valid;
    logic [9:0]         head_address;
    logic signed [19:0] head_area;
    logic               retire_ready;
    logic               write_enable;
    logic [9:0]         write_address;
    logic [31:0]        write_data;
    logic               read_enable;
    logic [9:0]         read_address;
    logic [31:0]        read_data;

    bank_queue #(
      .SLOTS (SLOTS),
      .BANK  (k)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .slot_valid   (slot_valid),
      .slot_bank    (slot_bank),
      .bin_event    (channel_event[k / 2]),
      .retire_ready (retire_ready),
      .head_valid   (head_valid),
      .head_address (head_address),
      .head_area    (head_area),
      .empty        (queue_empty[k]),
      .overflow     (queue_overflow[k])
    );

    bank_update u_update (
      .clk           (clk),
      .rst_n         (rst_n),
      .event_valid   (head_valid),
      .event_address (head_address),
      .event_area    (head_area),
      .event_ready   (retire_ready),
      .sweep_read    (sweep_read[k]),
      .sweep_address (sweep_address),
      .sweep_valid   (sweep_valid[k]),
      .sweep_data    (sweep_data[k]),
      .clearing      (bank_clearing[k]),
      .idle          (update_idle[k]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    bank_sram u_bank_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );
  end

  // Peak-list buffer
  peak_stage #(
    .SLOTS (SLOTS)
  ) u_peak_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .peak_event (peak_event),
    .peak_drop  (peak_drop),
    .out_word   (peak_word),
    .out_valid  (peak_valid),
    .out_ready  (peak_ready)
  );

  // Counter increments
  always_comb begin
    count_inc.queue_overflow = queue_overflow;
    count_inc.dropped_apex = dropped;
    count_inc.peak_drop = peak_drop;
    count_inc.skipped = skipped;
    count_inc.output_drop = 1'b0;
    readout_inc = count_inc;
    readout_inc.output_drop = output_drop;
  end

  // Spectrum readout and output merge
  readout u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .sweep_start   (sweep_start),
    .accumulated   (accumulated),
    .readout_done  (readout_done),
    .sweep_read    (sweep_read),
    .sweep_address (sweep_address),
    .sweep_valid   (sweep_valid),
    .sweep_data    (sweep_data),
    .count_inc     (readout_inc),
    .peak_word     (peak_word),
    .peak_valid    (peak_valid),
    .peak_ready    (peak_ready),
    .out_word      (out_word),
    .out_valid     (out_valid),
    .out_ready     (out_ready)
  );

endmodule
