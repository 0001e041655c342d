// Register file and event counters
module register_file
  import ep_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          request_valid,
  input  logic          request_write,
  input  logic [15:0]   request_address,
  input  logic [15:0]   request_data,
  output logic [2:0]    response_status,
  output logic [31:0]   response_data,
  input  count_inc_t    count_inc,
  input  acc_state_t    state,
  output ext_settings_t ext_settings,
  output acc_settings_t acc_settings
);

  localparam logic [31:0] IDENTIFIER = 32'h4550_0001;
  localparam int COUNTERS = 12;
  localparam int COUNTER_DROPPED = 8;
  localparam int COUNTER_PEAK_DROPS = 9;
  localparam int COUNTER_SKIPPED = 10;
  localparam int COUNTER_OUT_DROPS = 11;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_UNKNOWN = 3'd1;
  localparam logic [2:0] STATUS_RANGE = 3'd3;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd4;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_MODE = 16'h0001;
  localparam logic [15:0] ADDRESS_EXTRACTIONS = 16'h0002;
  localparam logic [15:0] ADDRESS_DELAY = 16'h0003;
  localparam logic [15:0] ADDRESS_GAIN = 16'h0004;
  localparam logic [15:0] ADDRESS_PREWINDOW = 16'h0005;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0006;
  localparam logic [15:0] ADDRESS_STATE = 16'h0007;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h0008;

  localparam int REGISTER_MODE = 0;
  localparam int REGISTER_EXTRACTIONS = 1;
  localparam int REGISTER_DELAY = 2;
  localparam int REGISTER_GAIN = 3;
  localparam int REGISTER_PREWINDOW = 4;
  localparam int REGISTER_THRESHOLD = 5;

  logic        mode_spectrum;
  logic [2:0]  mode_width;
  logic [15:0] extractions;
  logic [4:0]  delay;
  logic [11:0] gain;
  logic [3:0]  prewindow;
  logic [15:0] threshold;

  logic        active_spectrum;
  logic [2:0]  active_width;
  logic [15:0] active_extractions;
  logic [4:0]  active_delay;
  logic [11:0] active_gain;
  logic [3:0]  active_prewindow;
  logic [15:0] active_threshold;

  logic        known;
  logic        writable;
  logic        setting;
  logic        in_range;
  logic        counter_hit;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic        write_accepted;
  logic [5:0]  write_hit;
  logic        commit;
  logic        uncommitted;
  logic        in_reset;
  logic        read_strobe;

  logic [COUNTERS-1:0][3:0]  increment;
  logic [15:0][31:0]         count;

  // decode the address
  assign counter_hit = (request_address[15:4] == 12'h001) && (request_address[3:0] < 4'(COUNTERS));

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    setting = 1'b0;
    in_range = 1'b1;
    read_value = '0;
    write_value = '0;
    case (request_address)
      ADDRESS_ID: begin
        read_value = IDENTIFIER;
      end
      ADDRESS_MODE: begin
        writable = 1'b1;
        setting = 1'b1;
        in_range = request_data[6:4] <= 3'd4;
        read_value = {25'd0, mode_width, 3'd0, mode_spectrum};
        write_value = {25'd0, request_data[6:4], 3'd0, request_data[0]};
      end
      ADDRESS_EXTRACTIONS: begin
        writable = 1'b1;
        setting = 1'b1;
        in_range = request_data[15:0] != 16'd0;
        read_value = {16'd0, extractions};
        write_value = {16'd0, request_data[15:0]};
      end
      ADDRESS_DELAY: begin
        writable = 1'b1;
        setting = 1'b1;
        read_value = {27'd0, delay};
        write_value = {27'd0, request_data[4:0]};
      end
      ADDRESS_GAIN: begin
        writable = 1'b1;
        setting = 1'b1;
        read_value = {20'd0, gain};
        write_value = {20'd0, request_data[11:0]};
      end
      ADDRESS_PREWINDOW: begin
        writable = 1'b1;
        setting = 1'b1;
        in_range = (request_data[3:0] >= 4'd6) && (request_data[3:0] <= 4'd10);
        read_value = {28'd0, prewindow};
        write_value = {28'd0, request_data[3:0]};
      end
      ADDRESS_THRESHOLD: begin
        writable = 1'b1;
        setting = 1'b1;
        read_value = {16'd0, threshold};
        write_value = {16'd0, request_data[15:0]};
      end
      ADDRESS_STATE: begin
        read_value = {state.count, 12'd0, uncommitted, state.clearing, state.readout, state.accumulating};
      end
      ADDRESS_COMMIT: begin
        writable = 1'b1;
      end
      default: begin
        known = counter_hit;
        read_value = count[request_address[3:0]];
      end
    endcase
  end

  // answer in the request cycle
  always_comb begin
    if (!known) begin
      response_status = STATUS_UNKNOWN;
      response_data = '0;
    end else if (request_write && !writable) begin
      response_status = STATUS_READ_ONLY;
      response_data = read_value;
    end else if (request_write && !in_range) begin
      response_status = STATUS_RANGE;
      response_data = read_value;
    end else if (request_write) begin
      response_status = STATUS_DONE;
      response_data = write_value;
    end else begin
      response_status = STATUS_DONE;
      response_data = read_value;
    end
  end

  assign write_accepted = request_valid && request_write && writable && in_range;
  assign read_strobe = request_valid && !request_write;

  // one write strobe per setting
  always_comb begin
    write_hit = '0;
    if (write_accepted && setting) begin
      write_hit[request_address[2:0] - 3'd1] = 1'b1;
    end
  end

  assign commit = write_accepted && (request_address == ADDRESS_COMMIT) && request_data[0];

  // Open every gate while reset is asserted. A simulator applies an
  // asynchronous reset only on its edge, and a reset that is low from time
  // zero would otherwise leave the gated registers unknown.
  assign in_reset = !rst_n;

  // MODE
  logic mode_clk;

  clock_gate u_mode_gate (
    .clk(clk),
    .enable(write_hit[REGISTER_MODE] || in_reset),
    .test_enable(test_mode),
    .gated_clk(mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_spectrum <= 1'b0;
      mode_width <= 3'd0;
    end else begin
      mode_spectrum <= request_data[0];
      mode_width <= request_data[6:4];
    end
  end

  // EXTRACTIONS
  logic extractions_clk;

  clock_gate u_extractions_gate (
    .clk(clk),
    .enable(write_hit[REGISTER_EXTRACTIONS] || in_reset),
    .test_enable(test_mode),
    .gated_clk(extractions_clk)
  );

  always_ff @(posedge extractions_clk or negedge rst_n) begin
    if (!rst_n) begin
      extractions <= 16'd1;
    end else begin
      extractions <= request_data[15:0];
    end
  end

  // DELAY
  logic delay_clk;

  clock_gate u_delay_gate (
    .clk(clk),
    .enable(write_hit[REGISTER_DELAY] || in_reset),
    .test_enable(test_mode),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 5'd0;
    end else begin
      delay <= request_data[4:0];
    end
  end

  // GAIN
  logic gain_clk;

  clock_gate u_gain_gate (
    .clk(clk),
    .enable(write_hit[REGISTER_GAIN] || in_reset),
    .test_enable(test_mode),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 12'h100;
    end else begin
      gain <= request_data[11:0];
    end
  end

  // PREWINDOW
  logic prewindow_clk;

  clock_gate u_prewindow_gate (
    .clk(clk),
    .enable(write_hit[REGISTER_PREWINDOW] || in_reset),
    .test_enable(test_mode),
    .gated_clk(prewindow_clk)
  );

  always_ff @(posedge prewindow_clk or negedge rst_n) begin
    if (!rst_n) begin
      prewindow <= 4'd6;
    end else begin
      prewindow <= request_data[3:0];
    end
  end

  // THRESHOLD
  logic threshold_clk;

  clock_gate u_threshold_gate (
    .clk(clk),
    .enable(write_hit[REGISTER_THRESHOLD] || in_reset),
    .test_enable(test_mode),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'h7FFF;
    end else begin
      threshold <= request_data[15:0];
    end
  end

  // Copy every setting into the active set in one cycle, so that a marker
  // never meets half of a change.
  logic active_clk;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(commit || in_reset),
    .test_enable(test_mode),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_spectrum <= 1'b0;
      active_width <= 3'd0;
      active_extractions <= 16'd1;
      active_delay <= 5'd0;
      active_gain <= 12'h100;
      active_prewindow <= 4'd6;
      active_threshold <= 16'h7FFF;
    end else begin
      active_spectrum <= mode_spectrum;
      active_width <= mode_width;
      active_extractions <= extractions;
      active_delay <= delay;
      active_gain <= gain;
      active_prewindow <= prewindow;
      active_threshold <= threshold;
    end
  end

  // flag settings written since the last commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uncommitted <= 1'b0;
    end else if (commit) begin
      uncommitted <= 1'b0;
    end else if (write_hit != '0) begin
      uncommitted <= 1'b1;
    end
  end

  // active settings to the two groups
  assign ext_settings.delay = active_delay;
  assign ext_settings.gain = active_gain;
  assign ext_settings.prewindow = active_prewindow;
  assign ext_settings.threshold = active_threshold;
  assign acc_settings.spectrum = active_spectrum;
  assign acc_settings.width_log2 = active_width;
  assign acc_settings.extractions = active_extractions;

  // register the increments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        increment[bank] <= count_inc.queue_overflow[bank];
      end
      increment[COUNTER_DROPPED] <= count_inc.dropped_apex;
      increment[COUNTER_PEAK_DROPS] <= count_inc.peak_drop;
      increment[COUNTER_SKIPPED] <= {3'd0, count_inc.skipped};
      increment[COUNTER_OUT_DROPS] <= {3'd0, count_inc.output_drop};
    end
  end

  // saturating counters, cleared by a read
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        clear;
    logic        enable;
    logic        counter_clk;
    logic [32:0] sum;
    logic [31:0] value;

    assign clear = read_strobe && counter_hit && (request_address[3:0] == 4'(c));
    assign enable = clear || (increment[c] != 4'd0) || in_reset;
    assign sum = {1'b0, value} + 33'(increment[c]);

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_mode),
      .gated_clk(counter_clk)
    );

    // keep the increment of the clearing cycle for the next read
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= 32'(increment[c]);
      end else if (sum[32]) begin
        value <= '1;
      end else begin
        value <= sum[31:0];
      end
    end

    assign count[c] = value;
  end

  // pad the counter block to sixteen addresses
  assign count[15:COUNTERS] = '0;

endmodule
