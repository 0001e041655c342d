// Register request crossing
module request_crossing (
  input  logic        test_mode,
  input  logic        link_clk,
  input  logic        link_run,
  input  logic        launch,
  input  logic        launch_write,
  input  logic [15:0] launch_address,
  input  logic [15:0] launch_data,
  output logic        done,
  output logic [2:0]  done_status,
  output logic [31:0] done_data,
  input  logic        core_clk,
  input  logic        core_run,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_data,
  input  logic [2:0]  response_status,
  input  logic [31:0] response_data
);

  logic request_toggle;
  logic request_toggle_synced;
  logic request_seen;
  logic hold_clk;

  logic answer_toggle;
  logic answer_toggle_synced;
  logic answer_seen;
  logic answer_clk;

  // hold the request for the core
  clock_gate u_hold_gate (
    .clk(link_clk),
    .enable(launch),
    .test_enable(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write <= launch_write;
    request_address <= launch_address;
    request_data <= launch_data;
  end

  // Both halves are cleared only synchronously while stopped, so that neither
  // side sees a toggle jump.

  // flip the request toggle once the request is held
  always_ff @(posedge link_clk) begin
    if (!link_run) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  sync_2ff u_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(request_toggle),
    .q(request_toggle_synced)
  );

  // serve one request per toggle edge
  assign request_valid = core_run && (request_toggle_synced != request_seen);

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_toggle_synced;
    end
  end

  // hold the answer for the link
  clock_gate u_answer_gate (
    .clk(core_clk),
    .enable(request_valid),
    .test_enable(test_mode),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    done_status <= response_status;
    done_data <= response_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      answer_toggle <= 1'b0;
    end else if (request_valid) begin
      answer_toggle <= !answer_toggle;
    end
  end

  sync_2ff u_answer_sync (
    .clk(link_clk),
    .rst_n(1'b1),
    .d(answer_toggle),
    .q(answer_toggle_synced)
  );

  assign done = link_run && (answer_toggle_synced != answer_seen);

  always_ff @(posedge link_clk) begin
    if (!link_run) begin
      answer_seen <= 1'b0;
    end else begin
      answer_seen <= answer_toggle_synced;
    end
  end

endmodule
