// Event processor top level
module event_processor
  import ep_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [191:0] adc_hg,
  input  logic [191:0] adc_lg,
  input  logic         adc_marker,
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic [31:0]  link_in_data,
  input  logic         link_in_valid,
  output logic         link_in_ready,
  output logic [63:0]  link_out_data,
  output logic [1:0]   link_out_kind,
  output logic         link_out_last,
  output logic         link_out_valid,
  input  logic         link_out_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_core_in,
  output logic [31:0]  scan_core_out,
  input  logic [1:0]   scan_link_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_link_out
);

  logic core_rst_sync_n;
  logic link_rst_sync_n;
  logic core_link_up;
  logic core_half_run;
  logic link_half_run;

  ext_settings_t ext_settings;
  acc_settings_t acc_settings;
  acc_settings_t det_settings;
  word_tag_t     det_tag;
  lane_apex_t [LANES-1:0] det_apex;
  acc_state_t    acc_state;
  count_inc_t    path_count_inc;
  count_inc_t    count_inc;

  out_word_t path_word;
  logic      path_valid;
  logic      path_ready;
  out_word_t fifo_write_word;
  logic      fifo_write_valid;
  logic      fifo_write_ready;
  logic      output_drop;
  out_word_t fifo_read_word;
  logic      fifo_read_valid;
  logic      fifo_read_take;

  logic        launch;
  logic        launch_write;
  logic [15:0] launch_address;
  logic [15:0] launch_data;
  logic        done;
  logic [2:0]  done_status;
  logic [31:0] done_data;
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic [2:0]  response_status;
  logic [31:0] response_data;

  logic        response_push;
  logic [63:0] response_push_word;
  logic        response_push_ready;
  logic [63:0] response_word;
  logic        response_valid;
  logic        response_pop;

  // scan chains are stitched by the flow
  assign scan_core_out = '0;
  assign scan_link_out = '0;

  // own resets
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_sync_n)
  );

  reset_sync u_link_reset (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(link_rst_sync_n)
  );

  // each domain's view of the other, and the run of each crossing half
  crossing_reset u_crossing_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_sync_n),
    .core_link_up(core_link_up),
    .core_half_run(core_half_run),
    .link_half_run(link_half_run)
  );

  // sample path
  sample_path u_sample_path (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .adc_hg(adc_hg),
    .adc_lg(adc_lg),
    .adc_marker(adc_marker),
    .settings(ext_settings),
    .acc_settings(acc_settings),
    .det_tag(det_tag),
    .det_settings(det_settings),
    .det_apex(det_apex)
  );

  // event path
  event_path #(
    .SLOTS(SLOTS)
  ) u_event_path (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .det_tag(det_tag),
    .det_apex(det_apex),
    .det_settings(det_settings),
    .out_word(path_word),
    .out_valid(path_valid),
    .out_ready(path_ready),
    .output_drop(output_drop),
    .count_inc(path_count_inc),
    .state(acc_state)
  );

  // registers and counters
  always_comb begin
    count_inc = path_count_inc;
    count_inc.output_drop = output_drop;
  end

  register_file u_register_file (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_status(response_status),
    .response_data(response_data),
    .count_inc(count_inc),
    .state(acc_state),
    .ext_settings(ext_settings),
    .acc_settings(acc_settings)
  );

  // output words into the link domain
  output_gate u_output_gate (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .link_up(core_link_up),
    .in_word(path_word),
    .in_valid(path_valid),
    .in_ready(path_ready),
    .out_word(fifo_write_word),
    .out_valid(fifo_write_valid),
    .out_ready(fifo_write_ready),
    .drop(output_drop)
  );

  output_fifo u_output_fifo (
    .write_clk(core_clk),
    .write_run(core_half_run),
    .test_mode(test_mode),
    .write_word(fifo_write_word),
    .write_valid(fifo_write_valid),
    .write_ready(fifo_write_ready),
    .read_clk(link_clk),
    .read_run(link_half_run),
    .read_word(fifo_read_word),
    .read_valid(fifo_read_valid),
    .read_take(fifo_read_take)
  );

  // register requests
  config_parser u_config_parser (
    .clk(link_clk),
    .rst_n(link_rst_sync_n),
    .core_ready(link_half_run),
    .in_data(link_in_data),
    .in_valid(link_in_valid),
    .in_ready(link_in_ready),
    .launch(launch),
    .launch_write(launch_write),
    .launch_address(launch_address),
    .launch_data(launch_data),
    .done(done),
    .done_status(done_status),
    .done_data(done_data),
    .push(response_push),
    .push_word(response_push_word),
    .push_ready(response_push_ready)
  );

  request_crossing u_request_crossing (
    .test_mode(test_mode),
    .link_clk(link_clk),
    .link_run(link_half_run),
    .launch(launch),
    .launch_write(launch_write),
    .launch_address(launch_address),
    .launch_data(launch_data),
    .done(done),
    .done_status(done_status),
    .done_data(done_data),
    .core_clk(core_clk),
    .core_run(core_half_run),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_status(response_status),
    .response_data(response_data)
  );

  response_queue u_response_queue (
    .clk(link_clk),
    .rst_n(link_rst_sync_n),
    .test_mode(test_mode),
    .push(response_push),
    .push_word(response_push_word),
    .push_ready(response_push_ready),
    .pop_word(response_word),
    .pop_valid(response_valid),
    .pop(response_pop)
  );

  // link output
  output_arbiter u_output_arbiter (
    .clk(link_clk),
    .rst_n(link_rst_sync_n),
    .core_ready(link_half_run),
    .fifo_word(fifo_read_word),
    .fifo_valid(fifo_read_valid),
    .fifo_take(fifo_read_take),
    .response_word(response_word),
    .response_valid(response_valid),
    .response_pop(response_pop),
    .out_data(link_out_data),
    .out_kind(link_out_kind),
    .out_last(link_out_last),
    .out_valid(link_out_valid),
    .out_ready(link_out_ready)
  );

endmodule
