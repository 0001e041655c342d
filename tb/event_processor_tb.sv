// Event processor testbench
module event_processor_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import event_processor_model_pkg::*;
  import event_processor_stimulus_pkg::*;

  // Implementation figures of the block under test. Set these from the RTL
  // when it changes: the queue depth decides the exact overflow counts.
  localparam int SLOTS = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam bit RETIRE_BEFORE_INSERT = 1;

  // Output words that may sit between the bank sweep and the host. Markers
  // are held back from this many words before the end of a spectrum packet
  // until the packet is out, so that every skipped extraction lands in a
  // known status packet.
  localparam int OUTPUT_SLACK = 256;

  // Words that a link reset may flush without counting them: the output
  // FIFO and the word held on link_out
  localparam int LINK_LOSS_SLACK = 17;

  // Peak words that can wait past the peak-list buffer: the readout's output
  // register, the output FIFO and link_out
  localparam int PEAK_PAST_BUFFER = 18;

  localparam real LINK_PERIOD = 10.0;
  localparam real LINK_PHASE = 3.7013;
  localparam real CORE_PHASE = 0.5;
  localparam real RESET_MIN_NS = 40.0;

  // Synchronisers may resolve one cycle late in this build
`ifdef EP_LATE_SYNC
  localparam bit LATE_SYNC = 1;
`else
  localparam bit LATE_SYNC = 0;
`endif

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_PATTERN = 3;

  // peak loss accounting
  localparam int LOSS_NONE = 0;
  localparam int LOSS_BUFFER = 1;
  localparam int LOSS_LINK = 2;

  // Ports

  logic          core_clk;
  logic          core_rst_n;
  logic [191:0]  adc_hg;
  logic [191:0]  adc_lg;
  logic          adc_marker;
  logic          link_clk;
  logic          link_rst_n;
  logic [31:0]   link_in_data;
  logic          link_in_valid;
  logic          link_in_ready;
  logic [63:0]   link_out_data;
  logic [1:0]    link_out_kind;
  logic          link_out_last;
  logic          link_out_valid;
  logic          link_out_ready;
  logic          scan_en;
  logic          test_mode;
  logic [31:0]   scan_core_in;
  logic [31:0]   scan_core_out;
  logic [1:0]    scan_link_in;
  logic [1:0]    scan_link_out;

  event_processor dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .adc_hg         (adc_hg),
    .adc_lg         (adc_lg),
    .adc_marker     (adc_marker),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_out_data  (link_out_data),
    .link_out_kind  (link_out_kind),
    .link_out_last  (link_out_last),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_core_in   (scan_core_in),
    .scan_core_out  (scan_core_out),
    .scan_link_in   (scan_link_in),
    .scan_link_out  (scan_link_out)
  );

  // Bench state

  class request_item;
    int tag;
    int address;
    logic [31:0] header;
    logic [31:0] value;
    bit has_data;
    bit is_write;
    bit bad;
    bit core_reset_seen;
    bit link_reset_seen;
    int pre_reset_status;
    longint unsigned pre_reset_value;
    bit check_out_drops;
    int probe;
    longint unsigned state_at_issue;
    int data_gap;

    // launching word
    bit launched;
    real launch_time;
    longint launch_core_edge;
    bit launched_in_reset;
    longint reset_core_edges;

    // commit trial
    int marker_offset = -1;
    bit outcome_pending;
    bit answered;
    real answer_time;
    int status_seen;
  endclass

  event_processor_model model;
  sample_source source;
  bench_random random;
  string test_name;
  longint unsigned seed;
  real core_period;
  int errors;
  bit monitor_enabled;
  bit random_inputs;
  bit random_link_inputs;
  bit verbose;
  bit dump_words;
  int error_limit;
  int readout_margin;
  int phase_trial;

  // sample side
  int drive_hg[LANES];
  int drive_lg[LANES];
  bit drive_marker;
  bit drive_valid;
  bit marker_at[longint];
  placement marker_plans[$];
  int marker_period;
  longint next_marker;
  longint last_marker_word;
  longint markers_seen;
  longint core_release_edge;

  // commit trial state
  event_processor_model variants[$];
  request_item trial_request;
  bit markers_may_meet;
  bit capture_peaks;
  longint unsigned captured[$];
  longint trial_marker_word;
  real marker_time;
  longint core_edges;
  real core_edge_time;
  real core_edge_period;

  // accumulation trial state
  bit trial_accumulation;
  real trial_marker_time;
  bit variants_committed;
  bit variants_frozen;
  bit capture_packets;
  longint unsigned captured_words[$];
  logic [1:0] captured_kinds[$];
  bit captured_last[$];
  typedef int lane_samples_t[LANES];
  lane_samples_t missed_hg[$];
  lane_samples_t missed_lg[$];
  bit missed_marker[$];

  // marker probe state
  longint probe_word = -1;
  real probe_time;
  bit probe_fork_armed;
  bit probe_forked;
  real packet_first_time;
  real status_last_time;
  int probe_outcomes[string];
  real probe_times[$];
  longint unsigned probe_counts[$];
  longint unsigned skips_read;

  // latency state
  real entry_time[64];
  real peak_entry[longint unsigned];
  longint noted_peaks;
  bit timing_peaks;
  bit timing_packets;
  real peak_latency[$];
  real peak_after[$];
  int packet_hand_word;
  real previous_take;
  logic [1:0] previous_take_kind;
  real status_gaps[$];
  real spectrum_gap_worst;
  int spectrum_index;

  // peak drop state
  longint burst_first;
  int late_window;
  int late_taken;
  int late_index;

  // request side
  request_item request_queue[$];
  request_item outstanding[$];
  request_item current_request;
  bit request_active;
  bit current_data_phase;
  int data_gap_left;
  int tag_counter;
  longint unsigned last_read[int];
  int responses_seen;

  // output side
  int ready_mode;
  int ready_percent;
  bit previous_stalled;
  logic [63:0] previous_data;
  logic [1:0] previous_kind;
  logic previous_last;
  bit packet_open;
  int packet_word;
  bit packet_truncated;
  int status_index;
  bit truncation_possible;
  spectrum_packet packet;
  spectrum_packet reset_packet;
  longint unsigned last_status[STATUS_WORDS];
  int spectra_seen;
  int truncated_seen;
  bit readout_pending;
  longint readout_done_word;
  int peak_loss_mode;
  longint peaks_seen;
  longint peaks_lost;
  longint first_gap;
  longint unsigned stale_peaks[$];
  longint out_drop_min;
  longint out_drop_max;
  longint out_drop_status_max;
  longint status_drop_count;
  longint link_words;
  longint last_output_word;
  int link_reset_low_cycles;
  int core_reset_low_cycles;
  real core_reset_time;
  real link_reset_time;
  int ready_faults;
  bit ready_fault_seen;
  int ready_rise_wait;
  int ready_rise_worst;

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns core word %0d: %s", $realtime, model.words, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks

  // Both clocks wander about their nominal edge grids along slow sines, as two
  // free-running oscillators do, with periods that stay within 0.5% of nominal
  // and average to it. The core's wander is the wider, so that in every half of
  // its cycle the core edges slide more than a core period against the link
  // edges and every phase relation between the clocks occurs at any period.
  // Edges are placed from closed forms on a 1 ps grid, so the bench can name
  // the time of any edge, past or future, exactly.
  localparam real CORE_WANDER_NS = 12.0;
  localparam real LINK_WANDER_NS = 5.0;
  localparam real CORE_DRIFT = 0.005;
  localparam real LINK_DRIFT = 0.004;
  localparam real TWO_PI = 6.283185307179586;

  longint core_wander_cycles;
  longint link_wander_cycles;

  function automatic real on_grid(real t);
    return $floor(t * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Rising edge k of each clock, and the falling edge after it
  function automatic real core_rise(longint k);
    return on_grid(CORE_PHASE + k * core_period + CORE_WANDER_NS * $sin(TWO_PI * k / core_wander_cycles));
  endfunction

  function automatic real core_fall(longint k);
    return on_grid((core_rise(k) + core_rise(k + 1)) / 2.0);
  endfunction

  function automatic real link_rise(longint k);
    return on_grid(LINK_PHASE + k * LINK_PERIOD + LINK_WANDER_NS * $sin(TWO_PI * k / link_wander_cycles + 1.0));
  endfunction

  function automatic real link_fall(longint k);
    return on_grid((link_rise(k) + link_rise(k + 1)) / 2.0);
  endfunction

  // Index of the first rising edge after t
  function automatic longint core_index_after(real t);
    longint k;
    k = longint'($floor((t - CORE_PHASE - CORE_WANDER_NS) / core_period)) - 1;
    if (k < 0)
      k = 0;
    while (core_rise(k) <= t)
      k++;
    return k;
  endfunction

  function automatic longint link_index_after(real t);
    longint k;
    k = longint'($floor((t - LINK_PHASE - LINK_WANDER_NS) / LINK_PERIOD)) - 1;
    if (k < 0)
      k = 0;
    while (link_rise(k) <= t)
      k++;
    return k;
  endfunction

  // Time of the n-th rising edge after t
  function automatic real core_edge_after(real t, int n = 1);
    return core_rise(core_index_after(t) + n - 1);
  endfunction

  function automatic real link_edge_after(real t, int n = 1);
    return link_rise(link_index_after(t) + n - 1);
  endfunction

  // Time of the n-th rising edge before t
  function automatic real link_edge_before(real t, int n = 1);
    return link_rise(link_index_after(t - 0.0005) - n);
  endfunction

  // Rising edges after a and at or before b
  function automatic int core_edges_between(real a, real b);
    return int'(core_index_after(b) - core_index_after(a));
  endfunction

  function automatic int link_edges_between(real a, real b);
    return int'(link_index_after(b) - link_index_after(a));
  endfunction

  // Period of the cycle that holds t
  function automatic real core_period_at(real t);
    longint k;
    k = core_index_after(t);
    return core_rise(k) - core_rise(k - 1);
  endfunction

  function automatic real link_period_at(real t);
    longint k;
    k = link_index_after(t);
    return link_rise(k) - link_rise(k - 1);
  endfunction

  // Fraction of the core cycle that has passed at t
  function automatic real core_phase_at(real t);
    longint k;
    k = core_index_after(t);
    return (t - core_rise(k - 1)) / (core_rise(k) - core_rise(k - 1));
  endfunction

  initial begin
    core_period = 8.771;
    void'($value$plusargs("period_ns=%f", core_period));
    core_edge_period = core_period;
    core_wander_cycles = longint'($ceil(TWO_PI * CORE_WANDER_NS / (CORE_DRIFT * core_period)));
    link_wander_cycles = longint'($ceil(TWO_PI * LINK_WANDER_NS / (LINK_DRIFT * LINK_PERIOD)));
    core_clk = 0;
    for (longint k = 0; ; k++) begin
      #(core_rise(k) - $realtime);
      core_clk = 1;
      #(core_fall(k) - $realtime);
      core_clk = 0;
    end
  end

  initial begin
    link_clk = 0;
    for (longint k = 0; ; k++) begin
      #(link_rise(k) - $realtime);
      link_clk = 1;
      #(link_fall(k) - $realtime);
      link_clk = 0;
    end
  end

  // Link edges within which any wanted phase between the clocks comes round:
  // one whole wander cycle of the core clock, which holds a half cycle in
  // which the core edges slide 2 (CORE_WANDER_NS - LINK_WANDER_NS) = 14 ns,
  // more than a core period, against the link edges.
  function automatic int phase_search_edges();
    return int'($ceil(core_wander_cycles * core_period / LINK_PERIOD)) + 1;
  endfunction

  // Distance from t to the nearest edge of either clock, rising or falling
  function automatic real edge_distance(real t);
    longint k;
    real nearest;
    real times[6];
    k = core_index_after(t);
    times[0] = core_rise(k);
    times[1] = k > 0 ? core_fall(k - 1) : core_rise(k);
    times[2] = k > 0 ? core_rise(k - 1) : core_rise(k);
    k = link_index_after(t);
    times[3] = link_rise(k);
    times[4] = k > 0 ? link_fall(k - 1) : link_rise(k);
    times[5] = k > 0 ? link_rise(k - 1) : link_rise(k);
    nearest = 1.0e9;
    foreach (times[j])
      if ((times[j] > t ? times[j] - t : t - times[j]) < nearest)
        nearest = times[j] > t ? times[j] - t : t - times[j];
    return nearest;
  endfunction

  // Return the first time from t on, in steps of 0.13 ns, that is more than
  // 0.2 ns from every edge of both clocks. Two clocks of at least 7.4 ns leave
  // such a time within every 4 ns, so 40 steps always find one.
  function automatic real clear_of_edges(real t);
    t = on_grid(t);
    for (int k = 0; k < 40; k++) begin
      if (edge_distance(t) > 0.2)
        return t;
      t = on_grid(t + 0.13);
    end
    fail($sformatf("bench: phase search clear_of_edges found no time clear of the clock edges within 40 steps after %0.3f ns", t));
    return t;
  endfunction

  // Sample driver

  function automatic bit marker_soon();
    if (drive_valid && drive_marker)
      return 1;
    if (model.words - last_marker_word < 3)
      return 1;
    for (longint w = model.words; w < model.words + 4; w++)
      if (marker_at.exists(w))
        return 1;
    if (marker_period > 0 && next_marker <= model.words + 3)
      return 1;
    return 0;
  endfunction

  function automatic bit markers_quiet();
    return readout_pending || (packet_open && packet_word >= 4096 - OUTPUT_SLACK);
  endfunction

  function automatic int requests_in_flight();
    int count;
    count = 0;
    foreach (outstanding[k])
      if (!outstanding[k].link_reset_seen)
        count++;
    return count;
  endfunction

  // A commit, or an access to STATE or a counter, depends on where markers fall
  function automatic bit marker_sensitive(request_item item);
    if (item == null)
      return 0;
    return item.address == 'h07 || item.address >= 'h10 || (item.is_write && item.address == 'h08);
  endfunction

  function automatic int sensitive_in_flight();
    int count;
    count = 0;
    foreach (outstanding[k])
      if (!outstanding[k].link_reset_seen && marker_sensitive(outstanding[k]))
        count++;
    return count;
  endfunction

  function automatic void prepare_word();
    longint word;
    placement plan;
    word = source.word;
    drive_marker = 0;
    if (marker_at.exists(word)) begin
      drive_marker = 1;
      marker_at.delete(word);
      if (sensitive_in_flight() != 0 && !markers_may_meet)
        fail("bench: a directed marker met a request in flight");
    end
    else if (marker_period > 0 && word >= next_marker && requests_in_flight() == 0 && !markers_quiet())
      drive_marker = 1;
    if (drive_marker) begin
      if (marker_period > 0)
        next_marker = word + marker_period;
      if (marker_plans.size() > 0) begin
        plan = marker_plans.pop_front();
        plan.origin += word * LANES;
        plan.bin_origin = word * LANES;
        source.set_placement(plan);
      end
    end
    source.next_word(drive_hg, drive_lg);
    drive_valid = 1;
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edge_time > 0.0)
      core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;

    // Take the word on the bus. The block discards the words at the first two
    // edges after a core release, so the word waits for the third.
    if (core_rst_n === 1'b1 && core_edges - core_release_edge > 2 && drive_valid && !random_inputs) begin
      if (dump_words)
        $display("WORD %0d %0d %p %p", model.words, drive_marker, drive_hg, drive_lg);
      model.peak_head_exact = peak_loss_mode != LOSS_BUFFER;
      if (drive_marker && trial_request != null && variants.size() == 0)
        if (!trial_request.answered)
          fork_variants();
      fork_probe();
      model.push_word(drive_hg, drive_lg, drive_marker);
      note_entry();
      push_variants();
      if (drive_marker)
        marker_time = $realtime;
      // Words refused by a full buffer depend on when the link took the
      // earlier ones, so from here until the output settles the drops are
      // counted from the words that arrive.
      if (model.peak_capacity_reached) begin
        model.peak_capacity_reached = 0;
        if (peak_loss_mode == LOSS_NONE) begin
          peak_loss_mode = LOSS_BUFFER;
          progress("peak-list buffer may be full, drops now counted from the words received");
        end
        else
          fail("bench: the peak-list buffer may be full during a link-loss check");
      end
      if (drive_marker) begin
        last_marker_word = model.words - 1;
        markers_seen++;
        if (verbose)
          progress($sformatf("marker at word %0d starts extraction %0d of kind %0d", last_marker_word, model.current.number, model.current.kind));
      end
      drive_valid = 0;
    end
    if (readout_pending && model.words >= readout_done_word) begin
      model.readout_done();
      readout_pending = 0;
    end

    // drive the next word
    if (random_inputs) begin
      for (int k = 0; k < LANES; k++) begin
        adc_hg[12 * k +: 12] <= 12'(random.next());
        adc_lg[12 * k +: 12] <= 12'(random.next());
      end
      adc_marker <= 1'(random.next());
    end
    else begin
      if (!drive_valid)
        prepare_word();
      for (int k = 0; k < LANES; k++) begin
        adc_hg[12 * k +: 12] <= 12'(drive_hg[k]);
        adc_lg[12 * k +: 12] <= 12'(drive_lg[k]);
      end
      adc_marker <= drive_marker;
      drive_discarded();
    end
  end

  // Commit trials

  // Fork one model for each mix of D, G, p and T
  function automatic void fork_variants();
    event_processor_model twin;
    for (int subset = 0; subset < (trial_accumulation ? 64 : 16); subset++) begin
      twin = model.copy();
      if (subset[0])
        twin.active.delay = twin.pending.delay;
      if (subset[1])
        twin.active.gain = twin.pending.gain;
      if (subset[2])
        twin.active.prewindow = twin.pending.prewindow;
      if (subset[3])
        twin.active.threshold = twin.pending.threshold;
      if (subset[4]) begin
        twin.active.spectrum = twin.pending.spectrum;
        twin.active.width_log2 = twin.pending.width_log2;
      end
      if (subset[5])
        twin.active.extractions = twin.pending.extractions;
      variants.push_back(twin);
    end
  endfunction

  // Plant features that show each setting
  function automatic void plant_features(longint m);
    longint clipped;
    source.hg_override[(m + 2) * LANES + 4] = 180;
    source.hg_override[(m + 3) * LANES + 5] = 600;
    clipped = (m + 4) * LANES + 8;
    source.hg_override[clipped] = 2047;
    for (longint n = clipped - 40; n <= clipped + 2; n++)
      source.lg_override[n] = 0;
    source.lg_override[clipped - 3] = 1000;
    source.lg_override[clipped - 9] = 600;
  endfunction

  function automatic void place_trial_marker(longint word);
    trial_marker_word = word;
    marker_at[word] = 1;
    plant_features(word);
  endfunction

  // Request driver

  always @(posedge link_clk) begin
    if (link_rst_n !== 1'b1) begin
      request_active = 0;
      current_data_phase = 0;
    end
    else if (request_active && link_in_valid === 1'b1 && link_in_ready === 1'b1) begin
      if (verbose)
        progress($sformatf("request word %h taken", link_in_data));
      if (!current_data_phase && current_request.has_data) begin
        current_data_phase = 1;
        data_gap_left = current_request.data_gap;
        if (current_request.marker_offset >= 0)
          place_trial_marker(source.word + current_request.marker_offset);
      end
      else begin
        request_active = 0;
        current_request.launched = 1;
        current_request.launch_time = $realtime;
        current_request.launch_core_edge = core_edges;
        current_request.launched_in_reset = core_rst_n !== 1'b1;
      end
    end
    if (link_rst_n === 1'b1 && !request_active && request_queue.size() > 0 && !random_link_inputs) begin
      if (!marker_soon() || !marker_sensitive(request_queue[0])) begin
        current_request = request_queue.pop_front();
        current_request.state_at_issue = model.state_value();
        request_active = 1;
        current_data_phase = 0;
        outstanding.push_back(current_request);
      end
    end
    if (random_link_inputs) begin
      link_in_valid <= 1'(random.next());
      link_in_data <= 32'(random.next());
    end
    else if (!request_active || data_gap_left > 0) begin
      link_in_valid <= 0;
      link_in_data <= 32'(random.next());
      if (data_gap_left > 0)
        data_gap_left--;
    end
    else begin
      link_in_valid <= 1;
      link_in_data <= current_data_phase ? current_request.value : current_request.header;
    end
  end

  function automatic request_item new_request(int opcode, int address, longint unsigned value, bit has_data, int reserved);
    request_item item;
    item = new();
    item.tag = tag_counter & 8'hFF;
    tag_counter++;
    item.address = address & 16'hFFFF;
    item.header = {4'(opcode), 4'(reserved), 8'(item.tag), 16'(address)};
    item.value = 32'(value);
    item.has_data = has_data;
    item.is_write = opcode == 1;
    item.bad = !(opcode == 1 || opcode == 2) || reserved != 0;
    return item;
  endfunction

  function automatic void send_write(int address, longint unsigned value);
    request_queue.push_back(new_request(1, address, value, 1, 0));
  endfunction

  function automatic void send_read(int address);
    request_queue.push_back(new_request(2, address, 0, 0, 0));
  endfunction

  function automatic void send_raw(int opcode, int reserved, int address);
    request_queue.push_back(new_request(opcode, address, 0, 0, reserved));
  endfunction

  task automatic wait_requests();
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || requests_in_flight() > 0 || request_active) begin
      @(posedge link_clk);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("no response after %0d link cycles (%0d outstanding)", waited, outstanding.size()));
        outstanding.delete();
        request_queue.delete();
      end
    end
  endtask

  task automatic write_register(int address, longint unsigned value);
    send_write(address, value);
    wait_requests();
  endtask

  task automatic read_register(int address);
    send_read(address);
    wait_requests();
  endtask

  // Copy the written settings into the active set
  task automatic commit_settings();
    send_write('h08, 1);
    wait_requests();
  endtask

  // Output monitor

  function automatic void check_response(logic [63:0] data);
    request_item item;
    int status;
    longint unsigned value;
    while (outstanding.size() > 0 && outstanding[0].link_reset_seen && outstanding[0].tag != data[55:48])
      void'(outstanding.pop_front());
    if (outstanding.size() == 0) begin
      fail($sformatf("response %h with no request", data));
      return;
    end
    item = outstanding.pop_front();
    responses_seen++;
    if (data[55:48] != item.tag[7:0] || data[47:32] != item.address[15:0]) begin
      fail($sformatf("response %h for tag %0d address %h", data, item.tag, item.address));
      return;
    end
    item.answer_time = $realtime;
    if (item.probe != 0) begin
      answer_probe(item, data);
      return;
    end
    if (item.bad) begin
      if (data[63:56] != STATUS_OPCODE)
        fail($sformatf("bad header %h answered %h, expected status 2", item.header, data));
      return;
    end
    item.status_seen = data[63:56];
    item.answered = 1;

    // check a request taken in the reset window
    if (item.launched_in_reset) begin
      if (data[63:56] != STATUS_ABANDONED)
        fail($sformatf("request %h taken while the core was in reset: answered %h, expected status 5", item.header, data));
      return;
    end

    // check a request cut by a core reset
    if (item.core_reset_seen) begin
      if (data[63:56] == STATUS_ABANDONED)
        return;
      if (data[63:56] != item.pre_reset_status[7:0] || data[31:0] != item.pre_reset_value[31:0])
        fail($sformatf("request %h launched before a core reset: answered %h, expected status 5 or status %0d data %h", item.header, data, item.pre_reset_status, item.pre_reset_value[31:0]));
      else if (item.reset_core_edges < 2)
        fail($sformatf("request %h answered with status %0d although the core reset came %0d core edges after its launch", item.header, data[63:56], item.reset_core_edges));
      return;
    end

    // settle a trial commit later
    if (item.outcome_pending) begin
      if (data[63:56] != STATUS_DONE || data[31:0] != 0)
        fail($sformatf("COMMIT answered %h, expected status 0 data 0", data));
      if (variants.size() == 0)
        model.commit();
      return;
    end
    if (item.is_write)
      model.write(item.address, item.value, status, value);
    else
      model.read(item.address, status, value);
    if (item.check_out_drops && status == STATUS_DONE && data[63:56] == STATUS_DONE) begin
      if (longint'(data[31:0]) < out_drop_min || longint'(data[31:0]) > out_drop_max)
        fail($sformatf("OUT_DROPS read %0d, expected %0d to %0d", data[31:0], out_drop_min, out_drop_max));
      else
        progress($sformatf("OUT_DROPS read %0d, expected %0d to %0d", data[31:0], out_drop_min, out_drop_max));
      out_drop_status_max += data[31:0];
      out_drop_min = 0;
      out_drop_max = 0;
      value = data[31:0];
    end
    // The extraction count of STATE may count the running extraction or
    // only the finished ones, so both are taken.
    if (item.address == 'h07 && !item.is_write && data[31:0] == item.state_at_issue[31:0])
      value = item.state_at_issue;
    if (item.address == 'h07 && !item.is_write && value[31:16] != 0 && data[31:16] == value[31:16] - 1)
      value[31:16] = data[31:16];
    if (data[63:56] != status[7:0] || data[31:0] != value[31:0])
      fail($sformatf("response to %s of %h (tag %0d): expected status %0d data %h, seen %h", item.is_write ? "write" : "read", item.address, item.tag, status, value[31:0], data));
    last_read[item.address] = data[31:0];
  endfunction

  function automatic void check_peak(logic [63:0] data);
    int found;
    peaks_seen++;
    if (model.peak_fill_exact)
      model.peak_outlet++;
    if (capture_peaks) begin
      captured.push_back(data);
      return;
    end
    if (stale_peaks.size() > 0) begin
      found = -1;
      foreach (stale_peaks[k])
        if (found < 0 && stale_peaks[k] == data)
          found = k;
      if (found >= 0) begin
        repeat (found + 1)
          void'(stale_peaks.pop_front());
        return;
      end
      stale_peaks.delete();
    end
    if (model.peaks.size() == 0 && late_window > 0 && late_peak(data))
      return;
    if (model.peaks.size() == 0) begin
      fail($sformatf("peak word %h with none expected", data));
      return;
    end
    if (peak_loss_mode == LOSS_NONE) begin
      if (model.peaks[0] != data)
        fail($sformatf("peak word: expected %h, seen %h", model.peaks[0], data));
      void'(model.peaks.pop_front());
      return;
    end
    found = -1;
    foreach (model.peaks[k])
      if (found < 0 && model.peaks[k] == data)
        found = k;
    if (found < 0) begin
      fail($sformatf("peak word %h is not among the %0d expected (next %h)", data, model.peaks.size(), model.peaks[0]));
      return;
    end
    if (found > 0 && first_gap < 0)
      first_gap = peaks_seen - 1;
    repeat (found) begin
      void'(model.peaks.pop_front());
      if (peak_loss_mode == LOSS_BUFFER)
        model.peaks_dropped(1);
      else
        peaks_lost++;
    end
    void'(model.peaks.pop_front());
  endfunction

  function automatic void check_spectrum(logic [63:0] data, logic last);
    logic [63:0] expected;
    if (!packet_open) begin
      if (model.packets.size() == 0 && !(truncation_possible && reset_packet != null)) begin
        fail($sformatf("spectrum word %h with no spectrum due", data));
        return;
      end
      packet_open = 1;
      packet_word = 0;
      status_index = 0;
      packet_truncated = truncation_possible;
      packet = truncation_possible && reset_packet != null ? reset_packet : model.packets[0];
    end
    if (packet_word >= 4096 || status_index > 0) begin
      fail($sformatf("spectrum word %h after word 4095 or a status word", data));
      return;
    end
    expected = {packet.totals[2 * packet_word + 1], packet.totals[2 * packet_word]};
    if (data != expected)
      fail($sformatf("spectrum %0d word %0d: expected %h, seen %h", packet.number, packet_word, expected, data));
    if (last)
      fail($sformatf("spectrum word %0d has last set", packet_word));
    packet_word++;
    if (packet_word == 1)
      progress($sformatf("spectrum %0d readout started", packet.number));
  endfunction

  function automatic void check_status(logic [63:0] data, logic last);
    int index;
    logic [63:0] expected;
    if (!packet_open) begin
      if (truncation_possible) begin
        packet_open = 1;
        packet_word = 0;
        status_index = 0;
        packet_truncated = 1;
        packet = null;
      end
      else begin
        fail($sformatf("status word %h outside a spectrum packet", data));
        return;
      end
    end
    if (!packet_truncated && packet_word < 4096 && status_index == 0)
      fail($sformatf("status word %h after %0d spectrum words", data, packet_word));
    index = status_index;
    status_index++;
    if (packet_truncated) begin
      expected = index == 0 ? 64'd1 : 64'd0;
    end
    else begin
      if (index == 0)
        model.capture_status(packet);
      expected = packet.status[index];
    end

    // The dropped words are exact after link resets that each cut a spectrum
    // packet before its status words, and bounded after any other.
    if (!packet_truncated && index == STATUS_WORDS - 1) begin
      if (status_drop_count >= 0)
        expected[63:32] = status_drop_count;
      else if (data[63:32] <= out_drop_status_max)
        expected[63:32] = data[63:32];
    end
    if (data != expected)
      fail($sformatf("status word %0d of spectrum %0d: expected %h, seen %h", index, packet == null ? -1 : packet.number, expected, data));
    last_status[index] = data;
    if (last != (index == STATUS_WORDS - 1))
      fail($sformatf("status word %0d with last %0d", index, last));
    packet_word++;
    if (index == STATUS_WORDS - 1) begin
      packet_open = 0;
      if (packet_truncated) begin
        truncated_seen++;
        truncation_possible = 0;
        reset_packet = null;
        progress("truncated status packet seen");
      end
      else begin
        void'(model.packets.pop_front());
        out_drop_status_max = 0;
        status_drop_count = 0;
        spectra_seen++;
        readout_pending = 1;
        readout_done_word = model.words + readout_margin;
        progress($sformatf("spectrum %0d checked, %0d extractions, status %h", packet.number, packet.extractions, last_status[0]));
      end
    end
  endfunction

  function automatic void take_output(logic [63:0] data, logic [1:0] kind, logic last);
    link_words++;
    if (verbose && kind != 1)
      progress($sformatf("output word %h kind %0d last %0d", data, kind, last));
    last_output_word = link_words;
    if (capture_packets && kind != 2) begin
      captured_words.push_back(data);
      captured_kinds.push_back(kind);
      captured_last.push_back(last);
      return;
    end
    if (capture_packets) begin
      check_response(data);
      return;
    end
    if ((kind == 0 || kind == 2) && packet_open) begin
      fail($sformatf("word %h of kind %0d inside a spectrum packet", data, kind));
      packet_open = 0;
    end
    if (kind == 0 || kind == 2)
      truncation_possible = 0;
    case (kind)
      2'd0: begin
        if (!last)
          fail("peak word without last");
        check_peak(data);
      end
      2'd1: check_spectrum(data, last);
      2'd2: begin
        if (!last)
          fail("response word without last");
        check_response(data);
      end
      default: check_status(data, last);
    endcase
  endfunction

  always @(posedge link_clk) begin
    if (link_rst_n !== 1'b1)
      link_reset_low_cycles++;
    else
      link_reset_low_cycles = 0;
    if (core_rst_n !== 1'b1)
      core_reset_low_cycles++;
    else
      core_reset_low_cycles = 0;
    if (monitor_enabled) begin
      if (link_reset_low_cycles >= 2 && link_out_valid !== 1'b0)
        fail("link_out_valid is not low during the link reset");
      if (link_reset_low_cycles >= 2 && link_in_ready !== 1'b0)
        ready_fault($sformatf("link_in_ready is high at link edge %0d after link_rst_n fell", link_reset_low_cycles));
      else if (core_reset_low_cycles >= 4 && link_in_ready !== 1'b0)
        ready_fault($sformatf("link_in_ready is high at link edge %0d after core_rst_n fell", core_reset_low_cycles));
      check_ready_rise();
      if (link_rst_n === 1'b1 && link_reset_low_cycles == 0) begin
        if (link_out_valid !== 1'b0 && link_out_valid !== 1'b1)
          fail("link_out_valid is unknown");
        if (link_in_ready !== 1'b0 && link_in_ready !== 1'b1)
          fail("link_in_ready is unknown");
        if (previous_stalled && (link_out_valid !== 1'b1 || link_out_data !== previous_data || link_out_kind !== previous_kind || link_out_last !== previous_last))
          fail($sformatf("output word changed while stalled: %h kind %0d became %h kind %0d valid %b", previous_data, previous_kind, link_out_data, link_out_kind, link_out_valid));
        if (link_out_valid === 1'b1 && link_out_ready === 1'b1)
          take_output(link_out_data, link_out_kind, link_out_last);
        previous_stalled = link_out_valid === 1'b1 && link_out_ready !== 1'b1;
        previous_data = link_out_data;
        previous_kind = link_out_kind;
        previous_last = link_out_last;
      end
      else
        previous_stalled = 0;
    end

    // back-pressure
    case (ready_mode)
      READY_ALWAYS: link_out_ready <= 1;
      READY_LOW: link_out_ready <= 0;
      READY_PATTERN: link_out_ready <= held_ready();
      default: link_out_ready <= random.range(0, 99) < ready_percent;
    endcase
  end

  // Resets

  // Report one ready fault per reset
  function automatic void ready_fault(string message);
    if (ready_fault_seen)
      return;
    ready_fault_seen = 1;
    ready_faults++;
    if (ready_faults <= 3)
      fail(message);
    else if (verbose)
      progress(message);
  endfunction

  // Time the rise of link_in_ready
  function automatic void check_ready_rise();
    if (link_reset_low_cycles != 0 || core_reset_low_cycles != 0) begin
      ready_rise_wait = 0;
      return;
    end
    if (ready_rise_wait < 0)
      return;
    ready_rise_wait++;
    if (link_in_ready === 1'b1) begin
      if (ready_rise_wait > ready_rise_worst)
        ready_rise_worst = ready_rise_wait;
      ready_rise_wait = -1;
    end
    else if (ready_rise_wait == 12) begin
      fail("link_in_ready is still low at the 12th link edge after the later release");
      ready_rise_wait = -1;
    end
  endfunction

  function automatic void core_reset_effects();
    event_processor_model earlier;
    int status;
    longint unsigned value;
    earlier = model.copy();
    foreach (outstanding[k])
      if (outstanding[k].launched && !outstanding[k].link_reset_seen) begin
        outstanding[k].core_reset_seen = 1;
        outstanding[k].reset_core_edges = core_edges - outstanding[k].launch_core_edge;
        if (outstanding[k].is_write)
          earlier.write(outstanding[k].address, outstanding[k].value, status, value);
        else
          earlier.read(outstanding[k].address, status, value);
        outstanding[k].pre_reset_status = status;
        outstanding[k].pre_reset_value = value;
      end
    if (packet_open)
      packet_truncated = 1;
    else if (model.packets.size() > 0) begin
      truncation_possible = 1;
      reset_packet = model.packets[0];
    end
    readout_pending = 0;
    status_drop_count = 0;
    foreach (model.peaks[k])
      stale_peaks.push_back(model.peaks[k]);
    model.core_reset();
    model.slots = SLOTS;
    model.queue_depth = QUEUE_DEPTH;
    model.retire_before_insert = RETIRE_BEFORE_INSERT;
    source.reset();
    drive_valid = 0;
    marker_at.delete();
    marker_plans.delete();
    marker_period = 0;
    last_marker_word = -1000;
  endfunction

  function automatic void link_reset_effects();
    foreach (outstanding[k])
      outstanding[k].link_reset_seen = 1;
    request_queue.delete();
    if (packet_open && !packet_truncated) begin
      model.capture_status(packet);
      void'(model.packets.pop_front());
      out_drop_max += 4096 + STATUS_WORDS - packet_word;
      if (4096 + STATUS_WORDS - packet_word > LINK_LOSS_SLACK)
        out_drop_min += 4096 + STATUS_WORDS - packet_word - LINK_LOSS_SLACK;

      // Status word 6 takes its count as the readout writes it, while the
      // word before it is still ahead of the gate. A packet cut well before
      // its status words therefore counts its own dropped words up to word 4,
      // and the next packet counts words 5 and 6.
      out_drop_status_max += STATUS_WORDS;
      if (packet_word + LINK_LOSS_SLACK < 4096 && status_drop_count >= 0)
        status_drop_count += 2;
      else
        status_drop_count = -1;
      readout_pending = 1;
      readout_done_word = model.words + 4400;
      progress($sformatf("spectrum %0d abandoned by the link reset", packet.number));
    end
    else if (core_rst_n === 1'b1 && (model.peaks.size() > 0 || stale_peaks.size() > 0 || model.packets.size() > 0))
      status_drop_count = -1;
    packet_open = 0;
    previous_stalled = 0;
  endfunction

  // Pulse one or both resets for length_ns, then access the block at once
  task automatic pulse_reset(bit core, bit link, real length_ns, bit access_after);
    real start;
    start = clear_of_edges($realtime + 0.3);
    #(start - $realtime);
    if (core) begin
      core_rst_n = 0;
      core_reset_time = $realtime;
    end
    if (link) begin
      link_rst_n = 0;
      link_reset_time = $realtime;
    end
    ready_fault_seen = 0;
    if (core) begin
      core_reset_effects();
      random_inputs = 1;
    end
    if (link) begin
      link_reset_effects();
      random_link_inputs = !core;
    end
    #(length_ns / 2.0);
    random_inputs = 0;
    random_link_inputs = 0;
    #(clear_of_edges(start + length_ns) - $realtime);
    if (core)
      marker_at[0] = 1;
    if (access_after)
      send_read(0);
    if (core)
      core_rst_n = 1;
    if (link)
      link_rst_n = 1;
    if (core && link)
      progress($sformatf("core and link resets released after %0.2f ns", $realtime - start));
    else if (core)
      progress($sformatf("core reset released after %0.2f ns", $realtime - start));
    else
      progress($sformatf("link reset released after %0.2f ns", $realtime - start));
  endtask

  task automatic power_up();
    random_inputs = 1;
    random_link_inputs = 1;
    core_rst_n = 1;
    link_rst_n = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 50;

    // Assert both resets before the first clock edge, so that no register
    // and no assertion acts on the unknown state of power-up.
    #(0.2);
    core_rst_n = 0;
    link_rst_n = 0;
    core_reset_effects();
    link_reset_effects();
    truncation_possible = 0;
    stale_peaks.delete();
    #(25.0);
    random_inputs = 0;
    random_link_inputs = 0;
    monitor_enabled = 1;
    #(clear_of_edges($realtime + 35.0) - $realtime);
    core_rst_n = 1;
    link_rst_n = 1;
    ready_mode = READY_ALWAYS;
    progress("both resets released");
  endtask

  // Scenario helpers

  task automatic core_words(longint count);
    longint target;
    target = model.words + count;
    while (model.words < target)
      @(posedge core_clk);
  endtask

  task automatic wait_word(longint word);
    while (model.words < word)
      @(posedge core_clk);
  endtask

  task automatic start_markers(int period, longint first);
    marker_period = period;
    next_marker = first;
  endtask

  function automatic placement new_placement(int kind);
    placement item;
    item = new();
    item.kind = kind;
    return item;
  endfunction

  task automatic place_now(placement item);
    item.origin = source.planned;
    source.set_placement(item);
  endtask

  // Wait for a number of spectra. With last set, markers stop once the
  // final packet starts, so that no accumulation follows it.
  task automatic wait_spectra(int count, bit last = 0);
    longint limit;
    limit = model.words + 200000;
    while (spectra_seen < count || readout_pending) begin
      @(posedge core_clk);
      if (last && spectra_seen == count - 1 && packet_open)
        marker_period = 0;
      if (model.words > limit) begin
        fail($sformatf("spectrum %0d never arrived", count));
        return;
      end
    end
  endtask

  // Wait for the output to fall quiet, then settle any peak losses
  task automatic settle_peaks();
    longint quiet_from;
    int ready_before;
    ready_before = ready_mode;
    if (ready_mode == READY_LOW)
      ready_mode = READY_ALWAYS;
    quiet_from = link_words;
    forever begin
      repeat (400)
        @(posedge link_clk);
      if (link_words == quiet_from)
        break;
      quiet_from = link_words;
    end
    if (peak_loss_mode == LOSS_BUFFER)
      model.peaks_dropped(model.peaks.size());
    else if (peak_loss_mode == LOSS_LINK)
      peaks_lost += model.peaks.size();
    else if (model.peaks.size() > 0)
      fail($sformatf("%0d peak words never arrived, first %h", model.peaks.size(), model.peaks[0]));
    model.peaks.delete();
    stale_peaks.delete();
    peak_loss_mode = LOSS_NONE;
    if (ready_before != READY_LOW)
      ready_mode = ready_before;
  endtask

  task automatic write_settings(int delay, int gain, int prewindow, int threshold);
    send_write('h03, delay);
    send_write('h04, gain);
    send_write('h05, prewindow);
    send_write('h06, threshold & 16'hFFFF);
    send_write('h08, 1);
    wait_requests();
  endtask

  task automatic read_counters();
    for (int address = 'h10; address <= 'h1A; address++)
      send_read(address);
    wait_requests();
  endtask

  // Wait until markers are far enough away for a STATE read to be exact
  task automatic read_state();
    while (model.words - last_marker_word < 64 || (marker_period > 0 && next_marker - model.words < 40 && next_marker > model.words))
      @(posedge core_clk);
    read_register('h07);
  endtask

  // Sample values of a seven-sample window centred on n
  task automatic set_window(longint n, int values[7]);
    for (int k = 0; k < 7; k++)
      if (values[k] != 0)
        source.hg_override[n - 3 + k] = values[k];
  endtask

  // Directed fraction cases of one extraction starting at word m
  task automatic fraction_windows(longint m);
    longint base;
    base = m * LANES;
    source.hg_override[base - 1] = 200;
    source.hg_override[base] = 800;
    source.hg_override[base + 1] = -100;
    set_window(base + 10, '{0, 0, 100, 1000, 99, 0, 0});
    set_window(base + 20, '{0, 0, 301, 340, 300, 0, 0});
    set_window(base + 30, '{0, 0, 300, 340, 301, 0, 0});
    set_window(base + 40, '{0, 0, 300, 340, 300, 0, 0});
    set_window(base + 50, '{0, 0, 1000, 1001, 0, 0, 0});
    set_window(base + 60, '{0, 0, 0, 1001, 1000, 0, 0});
    set_window(base + 70, '{0, 0, 301, 340, 300, 0, 0});
    set_window(base + 80, '{0, 0, 300, 340, 300, 0, 0});
    set_window(base + 96, '{0, 0, 301, 340, 300, 0, 0});
    set_window(base + 112, '{0, 0, 300, 340, 301, 0, 0});
    set_window(base + 127, '{0, 0, 301, 340, 300, 0, 0});
    set_window(base + 255, '{0, 0, 300, 340, 301, 0, 0});
  endtask

  task automatic directed_extraction(longint length);
    longint m;
    m = source.word + 4;
    marker_at[m] = 1;
    fraction_windows(m);
    marker_at[m + length] = 1;
    wait_word(m + length + 8);
  endtask

  task automatic finish_test();
    progress("draining");
    marker_period = 0;
    source.clip_per_mille = 0;
    place_now(new_placement(PLACE_NONE));
    core_words(200);
    wait_requests();
    settle_peaks();
    if (model.packets.size() > 0)
      fail($sformatf("%0d spectra never arrived", model.packets.size()));
    if (packet_open)
      fail("a spectrum packet was left open");
    if (ready_faults > 3)
      fail($sformatf("%0d resets in all left link_in_ready high too long", ready_faults));
    if (ready_rise_worst > 0)
      progress($sformatf("link_in_ready rose at most %0d link edges after the later release", ready_rise_worst));
    progress($sformatf("%0d words out, %0d peaks, %0d spectra, %0d responses", link_words, peaks_seen, spectra_seen, responses_seen));
`ifdef EP_LATE_SYNC
    progress($sformatf("%0d of %0d synchroniser input changes resolved one cycle late",
                       sync_late_pkg::late_changes, sync_late_pkg::changes));
    if (sync_late_pkg::late_changes == 0)
      fail("no synchroniser input change resolved late");
`endif
  endtask

  // Tests

  task automatic test_workload();
    longint overflow_status;
    longint overflow_registers;
    longint dropped_status;
    longint dropped_registers;
    longint ratio_millionths;
    placement load;
    progress("generator: two apexes a word at distinct, non-adjacent lanes drawn uniformly from 1 to 15, seed 1");
    source.random = new(1);
    write_register('h06, 100);
    write_register('h02, 21);
    write_register('h01, 1);
    commit_settings();
    load = new_placement(PLACE_WORKLOAD);
    place_now(load);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    start_markers(500, 1104);
    progress("accumulating 21 extractions of 8000 samples at W = 1");
    while (!packet_open)
      @(posedge core_clk);
    marker_period = 0;
    wait_spectra(1);
    read_counters();
    overflow_status = 0;
    for (int k = 1; k <= 4; k++)
      overflow_status += last_status[k][31:0] + last_status[k][63:32];
    overflow_registers = 0;
    for (int k = 'h10; k <= 'h17; k++)
      overflow_registers += last_read[k];
    dropped_status = last_status[5][31:0];
    dropped_registers = last_read['h18];
    // Truncate the ratio to six places, so the printed figure never exceeds the measured one
    ratio_millionths = (model.apexes_coadded * 1000000) / model.samples_coadded;
    $display("FIGURE apexes_per_sample %0d.%06d", ratio_millionths / 1000000, ratio_millionths % 1000000);
    $display("FIGURE queue_overflows %0d", overflow_status > overflow_registers ? overflow_status : overflow_registers);
    $display("FIGURE dropped_apexes %0d", dropped_status > dropped_registers ? dropped_status : dropped_registers);
    progress($sformatf("%0d apexes co-added over %0d samples", model.apexes_coadded, model.samples_coadded));
    if (model.apexes_coadded < 20000)
      fail("fewer than 20000 apexes co-added");
  endtask

  task automatic test_peaks();
    placement item;
    write_register('h06, 100);
    commit_settings();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_markers(200, 40);
    wait_word(60);
    progress("eight apexes a word");
    item = new_placement(PLACE_DENSE);
    item.length = 64;
    place_now(item);
    core_words(8);
    item = new_placement(PLACE_DENSE);
    item.dense_parity = 1;
    item.length = 64;
    place_now(item);
    core_words(8);
    progress("random apexes with back-pressure");
    item = new_placement(PLACE_GAPS);
    item.gap_min = 2;
    item.gap_max = 14;
    item.length = 16 * 1500;
    place_now(item);
    core_words(1520);
    settle_peaks();
    progress("buffer-full burst with the output stalled");
    ready_mode = READY_LOW;
    peak_loss_mode = LOSS_BUFFER;
    item = new_placement(PLACE_DENSE);
    item.length = 16 * 250;
    place_now(item);
    core_words(400);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    settle_peaks();
    send_write('h19, 5);
    wait_requests();
    read_register('h19);
    read_register('h18);
    read_register('h19);
    progress("peak stream after the burst");
    item = new_placement(PLACE_GAPS);
    item.length = 16 * 300;
    place_now(item);
    core_words(320);
    settle_peaks();
    peak_bursts();
  endtask

  // Plant apexes at odd lanes
  task automatic apex_word(longint word, int count);
    for (int k = 0; k < count; k++)
      source.hg_override[word * LANES + 2 * k + 1] = 600;
  endtask

  // Check PEAK_DROPS
  task automatic expect_peak_drops(longint expected);
    read_register('h19);
    if (last_read['h19] != expected)
      fail($sformatf("PEAK_DROPS read %0d, expected %0d", last_read['h19], expected));
  endtask

  // Send a burst at the 2n + 14 bound
  task automatic bound_burst(int extra_word, int extra);
    longint first;
    int count;
    first = source.word + 4;
    model.peaks_refused.delete();
    model.peaks_refused_word.delete();
    for (int k = 0; k < 40; k++) begin
      count = k < 2 ? 8 : (k == 2 ? 4 : 2);
      apex_word(first + k, count + (k == extra_word ? extra : 0));
    end
    core_words(48);
    settle_peaks();
    expect_peak_drops(extra);
    if (model.peaks_refused.size() != extra)
      fail($sformatf("the rules refuse %0d peak words, expected %0d", model.peaks_refused.size(), extra));
    foreach (model.peaks_refused[k])
      progress($sformatf("peak word %h of burst word %0d refused, as the head rule predicts", model.peaks_refused[k], model.peaks_refused_word[k] - first));
  endtask

  task automatic peak_bursts();
    placement item;
    longint seen_before;
    longint held;
    ready_mode = READY_ALWAYS;
    marker_period = 0;
    place_now(new_placement(PLACE_NONE));
    marker_at[source.word + 2] = 1;
    core_words(20);
    read_register('h19);

    progress("burst at the 2n + 14 bound: 8, 8, 4, then 2 words a cycle");
    bound_burst(0, 0);
    progress("one word over the bound in the third word");
    bound_burst(2, 1);
    progress("one word over the bound in the 21st word");
    bound_burst(20, 1);

    progress("two peak words a cycle for 320 cycles while the body fills");
    item = new_placement(PLACE_SPACING);
    item.spacing_numerator = 8;
    item.spacing_denominator = 1;
    item.length = 16 * 320;
    place_now(item);
    core_words(40);
    seen_before = peaks_seen;
    core_words(280);
    progress($sformatf("%0d peak words left during 280 cycles of the burst", peaks_seen - seen_before));
    settle_peaks();
    expect_peak_drops(0);

    progress("two peak words a cycle until the buffer is full");
    first_gap = -1;
    seen_before = peaks_seen;
    model.peaks_refused.delete();
    item = new_placement(PLACE_SPACING);
    item.spacing_numerator = 8;
    item.spacing_denominator = 1;
    item.length = 16 * 700;
    place_now(item);
    core_words(720);
    settle_peaks();
    held = first_gap - seen_before;
    if (model.peaks_refused.size() > 0)
      fail($sformatf("the head rule refuses %0d words of a burst at two words a cycle", model.peaks_refused.size()));
    if (first_gap < 0)
      fail("no peak word lost in a burst of 700 cycles at two words a cycle");
    else if (held < 1024)
      fail($sformatf("first peak word lost after %0d words, before the buffer held 1024", held));
    else
      progress($sformatf("burst held for %0d cycles (%0d words) before the first drop", held / 2, held));
    read_register('h19);
  endtask

  task automatic test_spectrum();
    placement item;
    write_register('h06, 100);
    write_register('h02, 4);
    write_register('h01, 1);
    commit_settings();
    item = new_placement(PLACE_GAPS);
    item.gap_min = 3;
    item.gap_max = 13;
    place_now(item);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    start_markers(400, 1104);
    progress("W = 1, E = 4, marker every 6400 samples");
    while (!(packet_open && packet_word > 600))
      @(posedge core_clk);
    send_write('h01, 'h41);
    send_write('h02, 3);
    send_write('h08, 1);
    wait_requests();
    wait_spectra(1);
    progress("W = 16, E = 3, marker every 6400 samples");
    while (!(packet_open && packet_word > 600))
      @(posedge core_clk);
    send_write('h01, 'h01);
    send_write('h02, 2);
    send_write('h08, 1);
    wait_requests();
    marker_period = 560;
    wait_spectra(2);
    progress("W = 1, E = 2, marker every 8960 samples, ended by the sample count");
    wait_spectra(3, 1);
    read_counters();
  endtask

  // Full-scale high-gain words whose low-gain samples alternate between
  // large positive and negative values, giving eight wide apexes a word
  task automatic alternating_words(longint first_word, int count);
    longint n;
    for (longint w = first_word; w < first_word + count; w++)
      for (int lane = 0; lane < LANES; lane++) begin
        n = w * LANES + lane;
        source.hg_override[n] = 2047;
        source.lg_override[n] = lane % 2 == 0 ? random.range(1500, 2047) : random.range(-2048, -1500);
      end
  endtask

  // Full-scale words whose low-gain samples all hold one value
  task automatic level_words(longint first_word, int count, int low_gain);
    for (longint n = first_word * LANES; n < (first_word + count) * LANES; n++) begin
      source.hg_override[n] = 2047;
      source.lg_override[n] = low_gain;
    end
  endtask

  // One extraction of alternating words after a pre-window held at one level
  task automatic level_extraction(int low_gain);
    longint m;
    m = source.word + 8;
    level_words(m - 4, 4, low_gain);
    marker_at[m] = 1;
    for (int k = 0; k < 4; k++)
      alternating_words(m + 4 + 24 * k, 2);
    marker_at[m + 100] = 1;
    wait_word(m + 110);
  endtask

  task automatic test_fraction();
    longint m;
    source.noise = 0;
    write_register('h06, 50);
    commit_settings();
    core_words(40);
    progress("peak-list mode");
    directed_extraction(24);
    directed_extraction(24);
    settle_peaks();

    // Send pairs of dense words far enough apart for the buffer head to empty
    progress("large alternating samples at gain 4095");
    write_register('h04, 4095);
    commit_settings();
    m = source.word + 4;
    marker_at[m] = 1;
    for (int k = 0; k < 12; k++)
      alternating_words(m + 2 + 24 * k, 2);
    marker_at[m + 300] = 1;
    wait_word(m + 310);
    settle_peaks();

    // Drive the corrected samples into saturation at both ends
    progress("baselines near both ends of the range");
    level_extraction(-2048);
    write_register('h06, 'h8000);
    commit_settings();
    level_extraction(2047);
    settle_peaks();
    write_register('h06, 50);
    write_register('h04, 256);
    commit_settings();
    progress("spectrum at W = 1");
    write_register('h02, 1);
    write_register('h01, 1);
    commit_settings();
    wait_word(1110);
    directed_extraction(24);
    wait_spectra(1);
    progress("spectrum at W = 2");
    write_register('h01, 'h11);
    commit_settings();
    directed_extraction(24);
    wait_spectra(2);
    progress("spectrum at W = 16");
    write_register('h01, 'h41);
    commit_settings();
    directed_extraction(24);
    wait_spectra(3);

    // Bins 0, 9 and 0 of bank 0 are updated in three consecutive cycles
    progress("one-word extractions at W = 1 repeating bin 0");
    write_register('h02, 2);
    write_register('h01, 1);
    commit_settings();
    m = source.word + 4;
    for (int k = 0; k < 2; k++) begin
      set_window((m + k) * LANES, '{0, 0, 0, 500, 100, 0, 0});
      if (k == 0)
        set_window(m * LANES + 9, '{0, 0, 100, 500, 100, 0, 0});
      marker_at[m + k] = 1;
    end
    marker_at[m + 2] = 1;
    wait_spectra(4);
  endtask

  task automatic bank_burst(int bank, int length);
    placement item;
    item = new_placement(PLACE_BANK);
    item.bank_target = bank;
    item.bin_origin = last_marker_word * LANES;
    item.symmetric = 1;
    item.length = length;
    place_now(item);
  endtask

  task automatic test_registers();
    progress("reset values");
    for (int address = 0; address <= 6; address++)
      send_read(address);
    wait_requests();
    core_words(100);
    read_register('h07);
    read_counters();
    read_register('h1B);
    wait_word(1200);
    read_register('h07);
    write_register('h06, 100);
    commit_settings();
    progress("peak-list drops");
    start_markers(300, model.words + 10);
    ready_mode = READY_LOW;
    peak_loss_mode = LOSS_BUFFER;
    begin
      placement item;
      item = new_placement(PLACE_DENSE);
      item.length = 16 * 200;
      core_words(20);
      place_now(item);
    end
    core_words(260);
    ready_mode = READY_ALWAYS;
    settle_peaks();
    read_register('h19);
    read_register('h19);
    send_write('h19, 1);
    wait_requests();
    progress("overflows in mid-accumulation");
    write_register('h02, 3);
    write_register('h01, 1);
    commit_settings();
    while (model.acc_state != ACC_RUNNING || model.words - last_marker_word < 30)
      @(posedge core_clk);
    bank_burst(3, 16 * 40);
    core_words(200);
    send_write('h13, 0);
    read_counters();
    read_state();
    while (model.acc_count < 2 || model.words - last_marker_word < 30)
      @(posedge core_clk);
    bank_burst(5, 16 * 60);
    core_words(100);
    while (!(packet_open && packet_word > 1000))
      @(posedge core_clk);
    read_state();
    wait_spectra(1, 1);
    core_words(50);
    read_counters();
    read_register('h07);
  endtask

  task automatic test_settings();
    placement item;
    int delay;
    int gain;
    int prewindow;
    int threshold;
    longint seen;
    source.clip_per_mille = 4;
    write_register('h06, 100);
    commit_settings();
    item = new_placement(PLACE_GAPS);
    item.gap_min = 3;
    item.gap_max = 14;
    place_now(item);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_markers(160, 30);
    progress("per-extraction settings changed between markers");
    for (int k = 0; k < 12; k++) begin
      seen = markers_seen;
      while (markers_seen == seen)
        @(posedge core_clk);
      core_words(10);
      delay = k == 0 ? 31 : (k == 1 ? 0 : random.range(0, 31));
      gain = k == 2 ? 0 : (k == 3 ? 4095 : random.range(0, 4095));
      prewindow = 6 + (k % 5);
      threshold = random.range(40, 400);
      write_settings(delay, gain, prewindow, threshold);
    end
    seen = markers_seen;
    while (markers_seen == seen)
      @(posedge core_clk);
    place_now(new_placement(PLACE_NONE));
    source.clip_per_mille = 0;
    settle_peaks();
    source.clip_per_mille = 4;
    item = new_placement(PLACE_GAPS);
    item.gap_min = 3;
    item.gap_max = 14;
    place_now(item);
    write_settings(3, 300, 6, 100);
    progress("accumulation settings written mid-accumulation and mid-readout");
    write_register('h02, 3);
    write_register('h01, 1);
    commit_settings();
    marker_period = 300;
    while (model.acc_state != ACC_RUNNING || model.acc_count < 2)
      @(posedge core_clk);
    send_write('h01, 'h20);
    send_write('h02, 5);
    send_write('h08, 1);
    wait_requests();
    while (!(packet_open && packet_word > 300))
      @(posedge core_clk);
    send_write('h01, 'h31);
    send_write('h02, 2);
    send_write('h08, 1);
    wait_requests();
    wait_spectra(1);
    while (!(packet_open && packet_word > 300))
      @(posedge core_clk);
    send_write('h01, 0);
    send_write('h08, 1);
    wait_requests();
    wait_spectra(2);
    core_words(700);
    quiet_start();
    gain_at_marker();
  endtask

  // Raise the gain from 0x100 to 0x200 at the marker on word t, with D at 31
  // in both extractions. Samples 16t to 16t + 30 then take their low-gain
  // samples from words t - 2 and t - 1, written before the marker, and must
  // be scaled by the new gain. A full-scale code every seven samples from
  // 16t + 2 to 16t + 30 puts the five samples around it on the low-gain path,
  // where a low-gain peak waits for each.
  task automatic gain_at_marker();
    longint first;
    longint t;
    longint n;
    longint seen_before;
    int noise_before;
    int shape[5] = '{100, 300, 500, 300, 100};
    progress("gain raised from 0x100 to 0x200 at a marker, D 31, full-scale codes in the 31 samples after it");
    noise_before = source.noise;
    source.noise = 0;
    source.clip_per_mille = 0;
    write_settings(31, 'h100, 6, 100);
    first = source.word + 4;
    marker_at[first] = 1;
    wait_word(first + 2);
    write_settings(31, 'h200, 6, 100);
    t = source.word + 4;
    if (t < first + 40)
      t = first + 40;
    for (n = 16 * (t - 2); n < 16 * (t + 3); n++) begin
      source.hg_override[n] = 0;
      source.lg_override[n] = 0;
    end
    for (longint apex = 16 * t + 2; apex <= 16 * t + 30; apex += 7) begin
      source.hg_override[apex] = 2047;
      for (int k = -2; k <= 2; k++)
        source.lg_override[apex + k - 31] = shape[k + 2];
    end
    marker_at[t] = 1;
    seen_before = peaks_seen;
    wait_word(t + 40);
    settle_peaks();
    expect_extraction(31, 'h200, 6, 100);
    if (peaks_seen - seen_before != 5)
      fail($sformatf("%0d peak words from the extraction whose gain changed at its marker, expected 5", peaks_seen - seen_before));
    else
      progress("5 peak words from low-gain samples before the marker, scaled by the new gain, as the model gives");
    source.noise = noise_before;
  endtask

  task automatic test_banks();
    placement item;
    write_register('h06, 100);
    write_register('h02, 4);
    write_register('h01, 1);
    commit_settings();
    progress("periodic patterns at W = 1");
    item = new_placement(PLACE_PATTERN);
    item.offsets = '{1, 8, 19, 26, 37, 44, 55, 62};
    item.period = 64;
    item.origin = 64;
    item.symmetric = 1;
    marker_plans.push_back(item);
    item = new_placement(PLACE_SPACING);
    item.spacing_numerator = 64;
    item.spacing_denominator = 7;
    item.origin = 64;
    item.symmetric = 1;
    marker_plans.push_back(item);
    item = new_placement(PLACE_SPACING);
    item.spacing_numerator = 73;
    item.spacing_denominator = 8;
    item.origin = 64;
    item.symmetric = 1;
    marker_plans.push_back(item);
    item = new_placement(PLACE_BANK);
    item.bank_target = 1;
    item.origin = 64;
    item.symmetric = 1;
    marker_plans.push_back(item);
    marker_plans.push_back(new_placement(PLACE_NONE));
    start_markers(500, 1104);
    wait_spectra(1, 1);
    read_counters();
  endtask

  // Start or stop random apexes
  task automatic peak_traffic(bit on);
    placement item;
    item = new_placement(on ? PLACE_GAPS : PLACE_NONE);
    item.gap_min = 3;
    item.gap_max = 13;
    place_now(item);
  endtask

  task automatic test_resets();
    placement item;
    longint lost_before;
    item = new_placement(PLACE_GAPS);
    item.gap_min = 3;
    item.gap_max = 13;

    progress("core reset in mid-spectrum");
    write_register('h06, 100);
    write_register('h02, 1);
    write_register('h01, 1);
    commit_settings();
    place_now(item);
    start_markers(300, 1104);
    while (!(packet_open && packet_word > 1000))
      @(posedge core_clk);
    pulse_reset(1, 0, RESET_MIN_NS, 1);
    wait_requests();
    core_words(200);
    if (truncated_seen != 1)
      fail("no truncated status packet after the core reset");

    progress("link reset in mid-spectrum");
    write_register('h06, 100);
    write_register('h02, 1);
    write_register('h01, 1);
    commit_settings();
    item = new_placement(PLACE_GAPS);
    item.gap_min = 3;
    item.gap_max = 13;
    place_now(item);
    start_markers(300, 1104);
    while (!(packet_open && packet_word > 1000))
      @(posedge core_clk);
    pulse_reset(0, 1, RESET_MIN_NS, 1);
    wait_requests();
    while (readout_pending)
      @(posedge core_clk);
    send_read('h1B);
    request_queue[$].check_out_drops = 1;
    wait_requests();
    progress("spectrum after the link reset");
    wait_spectra(1, 1);
    marker_period = 0;
    write_register('h01, 0);
    commit_settings();

    progress("link reset with the output stalled and the output FIFO full");
    peak_traffic(1);
    start_markers(200, model.words + 10);
    ready_mode = READY_LOW;
    peak_loss_mode = LOSS_LINK;
    core_words(250);
    peak_traffic(0);
    core_words(100);
    lost_before = peaks_lost;
    pulse_reset(0, 1, RESET_MIN_NS, 1);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_requests();
    marker_period = 0;
    core_words(100);
    peak_traffic(0);
    settle_peaks();
    out_drop_max = peaks_lost - lost_before - LINK_LOSS_SLACK;
    out_drop_min = out_drop_max;
    send_read('h1B);
    request_queue[$].check_out_drops = 1;
    wait_requests();

    progress("link reset with the output empty");
    peak_traffic(1);
    start_markers(200, model.words + 10);
    core_words(300);
    marker_period = 0;
    peak_traffic(0);
    settle_peaks();
    pulse_reset(0, 1, RESET_MIN_NS, 1);
    wait_requests();
    out_drop_min = 0;
    out_drop_max = 0;
    send_read('h1B);
    request_queue[$].check_out_drops = 1;
    wait_requests();

    progress("core reset with the output stalled");
    peak_traffic(1);
    start_markers(200, model.words + 10);
    ready_mode = READY_LOW;
    core_words(250);
    pulse_reset(1, 0, RESET_MIN_NS, 1);
    ready_mode = READY_RANDOM;
    wait_requests();
    core_words(100);
    peak_traffic(0);
    settle_peaks();

    progress("core reset in mid-register-read");
    write_register('h06, 100);
    commit_settings();
    send_read('h06);
    while (request_active)
      @(posedge link_clk);
    repeat (random.range(1, 6))
      @(posedge link_clk);
    pulse_reset(1, 0, RESET_MIN_NS, 1);
    wait_requests();

    core_reset_requests();
    core_reset_window();

    progress("link reset in mid-register-read");
    write_register('h06, 100);
    commit_settings();
    send_read('h06);
    while (request_active)
      @(posedge link_clk);
    repeat (random.range(1, 6))
      @(posedge link_clk);
    pulse_reset(0, 1, RESET_MIN_NS, 1);
    wait_requests();

    progress("both resets together in peak traffic");
    peak_traffic(1);
    start_markers(200, model.words + 10);
    core_words(300);
    peak_loss_mode = LOSS_LINK;
    pulse_reset(1, 1, RESET_MIN_NS, 1);
    wait_requests();
    write_register('h06, 100);
    commit_settings();
    start_markers(200, model.words + 10);
    core_words(400);
    marker_period = 0;
    peak_traffic(0);
    settle_peaks();
    read_register('h1B);
  endtask

  function automatic string request_kind(request_item item);
    if (item.is_write)
      return "write";
    return "read";
  endfunction

  // Sweep core resets after a launch
  task automatic core_reset_requests();
    request_item item;
    real after_launch;
    progress("core reset at swept times after a read or a write is launched, in peak traffic");
    for (int trial = 0; trial < 24; trial++) begin
      peak_traffic_from_reset();
      core_words(60);
      if (trial % 2 == 0)
        send_read('h04);
      else
        send_write('h04, 300 + trial);
      item = request_queue[$];
      while (!item.launched)
        @(posedge link_clk);
      #((trial / 2) * 4.7);
      pulse_reset(1, 0, RESET_MIN_NS, 1);
      wait_requests();
      after_launch = core_reset_time - item.launch_time;
      progress($sformatf("%s launched %0.1f ns (%0d core edges) before core_rst_n fell: status %0d",
                         request_kind(item), after_launch, item.reset_core_edges, item.status_seen));
    end
    peak_traffic_from_reset();
    core_words(100);
    stop_traffic();
  endtask

  // Reset the core as a request arrives
  task automatic core_reset_window();
    request_item item;
    real presented;
    int window_hits;
    int taken_edge;
    real shifts[5] = '{-14.0, -8.0, -3.0, 2.0, 6.0};
    progress("core reset as a request is presented, in peak traffic");
    window_hits = 0;
    for (int trial = 0; trial < 10; trial++) begin
      peak_traffic_from_reset();
      core_words(60);
      @(posedge link_clk);
      presented = link_edge_after($realtime, 2);
      item = new_request(trial % 2 == 0 ? 2 : 1, 'h04, 400 + trial, trial % 2 == 1, 0);
      fork
        begin
          #(presented - 1.0 - $realtime);
          request_queue.push_back(item);
        end
      join_none
      #(presented + shifts[trial / 2] - 0.3 - $realtime);
      pulse_reset(1, 0, RESET_MIN_NS, 1);
      wait_requests();
      taken_edge = link_edges_between(core_reset_time, item.launch_time);
      if (item.launched_in_reset)
        window_hits++;
      progress($sformatf("%s presented %0.1f ns after core_rst_n fell, launched at link edge %0d after it%s: status %0d",
                         request_kind(item), presented - core_reset_time, taken_edge,
                         item.launched_in_reset ? ", inside the window" : ", after the release", item.status_seen));
    end
    if (window_hits == 0)
      fail("no request was taken between core_rst_n falling and the link side seeing it");
    peak_traffic_from_reset();
    core_words(100);
    stop_traffic();
  endtask

  // Run one-extraction spectra with a marker every 100 words
  task automatic spectrum_traffic();
    placement item;
    wait_word(1110);
    write_register('h06, 100);
    write_register('h02, 1);
    write_register('h01, 1);
    commit_settings();
    item = new_placement(PLACE_GAPS);
    item.gap_min = 3;
    item.gap_max = 13;
    place_now(item);
    start_markers(100, model.words + 10);
  endtask

  // Reset one domain during a readout
  task automatic readout_reset(bit core, int step);
    request_item item;
    real target;
    real core_edge;
    int spectra;
    int bound;
    string answer;
    bound = int'($ceil(phase_search_edges() * LINK_PERIOD / core_period));
    spectra = spectra_seen;
    while (!(packet_open && packet_word > 300))
      @(posedge link_clk);
    send_read('h06);
    item = request_queue[$];
    while (!item.launched)
      #0.5;

    // Assert at the middle of phase bin step of 16, in the core cycle step
    // cycles after the launch or in the first later one where that time is
    // clear of the link edges.
    core_edge = core_edge_after((item.launch_time > $realtime ? item.launch_time : $realtime) + 0.3, step + 1);
    target = -1.0;
    for (int k = 0; k < bound && target < 0.0; k++) begin
      target = on_grid(core_edge + (step + 0.5) * core_period_at(core_edge + 0.01) / 16.0);
      if (edge_distance(target) <= 0.2)
        target = -1.0;
      core_edge = core_edge_after(core_edge);
    end
    if (target < 0.0) begin
      fail($sformatf("phase search %s reset in a readout: no time in phase bin %0d of 16 of core_clk clear of the link edges within %0d core cycles",
                     core ? "core" : "link", step, bound));
      target = clear_of_edges($realtime + 1.0);
    end
    #(target - 0.3 - $realtime);
    if (!packet_open)
      fail("bench: the readout ended before the reset");
    pulse_reset(core, !core, RESET_MIN_NS, 1);
    sweep_note(core ? core_reset_time : link_reset_time, 16);
    wait_requests();
    if (item.answered)
      answer = $sformatf("answered with status %0d", item.status_seen);
    else
      answer = "dropped";
    progress($sformatf("%s reset %0.1f ns after the read was launched, at phase %0d/16 of core_clk: read %s",
                       core ? "core" : "link", (core ? core_reset_time : link_reset_time) - item.launch_time, step, answer));

    // check the next spectrum whole
    if (core)
      spectrum_traffic();
    wait_spectra(spectra + 1);
  endtask

  task automatic test_reset_sweep();
    int kind;
    real offset;
    longint lost_before;
    ready_mode = READY_ALWAYS;
    spectrum_traffic();
    progress("link reset alone at 16 core cycles and phases during a readout, in spectrum traffic");
    sweep_start();
    for (int step = 0; step < 16; step++)
      readout_reset(0, step);
    sweep_spread("link reset in a readout", 16, 16);
    progress("core reset alone at 16 core cycles and phases during a readout, in spectrum traffic");
    sweep_start();
    for (int step = 0; step < 16; step++)
      readout_reset(1, step);
    sweep_spread("core reset in a readout", 16, 16);
    wait_spectra(spectra_seen + 1, 1);
    write_register('h01, 0);
    commit_settings();

    progress("resets of either or both domains after a read, in peak traffic");
    for (int step = 0; step < 48; step++) begin
      kind = step % 3;
      peak_traffic_from_reset();
      core_words(60);
      lost_before = peaks_lost;
      if (kind == 1)
        peak_loss_mode = LOSS_LINK;
      send_read(step % 2 == 0 ? 'h06 : 'h00);
      while (request_active)
        @(posedge link_clk);
      offset = 0.37 * step + core_period * (step / 3);
      #(offset);
      pulse_reset(kind != 1, kind != 0, RESET_MIN_NS, 1);
      wait_requests();
      if (kind != 1)
        peak_traffic_from_reset();
      core_words(100);
      stop_traffic();

      // A core reset clears OUT_DROPS, and a link reset alone loses up to 17 words uncounted.
      out_drop_max = kind == 1 ? peaks_lost - lost_before : 0;
      out_drop_min = out_drop_max > LINK_LOSS_SLACK ? out_drop_max - LINK_LOSS_SLACK : 0;
      send_read('h1B);
      request_queue[$].check_out_drops = 1;
      wait_requests();
    end
  endtask

  // Readout start

  bit readout_watch;
  real readout_taken_time;

  // Take the time of the first spectrum word
  always @(posedge link_clk)
    if (readout_watch && link_out_valid === 1'b1 && link_out_ready === 1'b1 && link_out_kind === 2'd1) begin
      readout_taken_time = $realtime;
      readout_watch = 0;
    end

  // Return the time of the core edge that takes the given word
  task automatic word_edge(longint word, output real taken_at);
    if (model.words > word)
      fail($sformatf("bench: word %0d was taken before it was timed", word));
    while (model.words <= word) begin
      @(posedge core_clk);
      #0.1;
    end
    taken_at = core_edge_time;
  endtask

  // Plant apexes for one bank in a run of words, one in eight samples at
  // W = 1, and every odd lane at wider bins, whose words each hold one bin
  function automatic void bank_words(longint first_word, int count, longint origin_word, int width_log2, int bank);
    longint n;
    longint bin;
    longint previous;
    previous = -8;
    for (n = first_word * LANES - 2; n < (first_word + count) * LANES + 2; n++) begin
      bin = (n - origin_word * LANES) >>> width_log2;
      if (n >= first_word * LANES && n < (first_word + count) * LANES && n > previous + 1
          && (width_log2 == 0 ? source.bank_of(bin) == bank : n % 2 == 1)) begin
        source.hg_override[n] = 900;
        previous = n;
      end
      else
        source.hg_override[n] = 0;
    end
  endfunction

  // End one accumulation and time its first spectrum word
  task automatic readout_start_trial(int width_log2, bit by_count, int bank);
    longint first;
    longint last;
    int cycles;
    real end_edge;
    real start_edge;
    real rise;
    int rise_edge;
    string ending;
    placement item;
    while (readout_pending || packet_open)
      @(posedge core_clk);
    send_write('h01, 1 | (width_log2 << 4));
    send_write('h02, 1);
    send_write('h08, 1);
    wait_requests();

    // one extraction, ended by the next marker or by its sample count
    item = new_placement(PLACE_GAPS);
    item.gap_min = 20;
    item.gap_max = 60;
    place_now(item);
    first = source.word + 4;
    marker_at[first] = 1;
    if (by_count)
      last = first + (512 << width_log2);
    else begin
      last = first + 100;
      marker_at[last] = 1;
    end
    ending = by_count ? "its sample count" : "a marker";
    if (bank >= 0 && width_log2 == 0)
      ending = $sformatf("%s, bank %0d filled", ending, bank);

    // Fill one bank queue just before the end. At W = 16 the bank is the
    // one of the last word's bin.
    if (bank >= 0) begin
      wait_word(last - 20);
      place_now(new_placement(PLACE_NONE));
      if (width_log2 == 0)
        bank_words(by_count ? last - 13 : last - 14, 14, first, 0, bank);
      else
        bank_words(last - 1, 1, first, width_log2, 0);
    end

    // time the end word R and the core edge R + N
    readout_watch = 1;
    word_edge(last, end_edge);
    wait_word(last + 3);
    place_now(new_placement(PLACE_NONE));
    cycles = (by_count ? 28 : 27) + model.end_backlog;
    if (cycles < 32)
      cycles = 32;
    word_edge(last + cycles, start_edge);
    wait_spectra(spectra_seen + 1);
    if (readout_watch) begin
      fail("bench: the first spectrum word was not seen");
      readout_watch = 0;
      return;
    end

    // The word is valid from the link edge before the one that takes it,
    // the 4th or 5th after core edge R + N (more than N Tc + 3 Tl after R and
    // at most N Tc + 5 Tl).
    rise = link_edge_before(readout_taken_time);
    rise_edge = link_edges_between(start_edge, rise);
    if (rise_edge < 4 || rise_edge > 5)
      fail($sformatf("W = %0d, ended by %s, backlog %0d: first spectrum word valid %0.2f ns after the end word, at link edge %0d after core edge R + %0d, expected edge 4 or 5 (%0.2f to %0.2f ns)",
                     1 << width_log2, ending, model.end_backlog, rise - end_edge, rise_edge, cycles,
                     link_edge_after(start_edge, 4) - end_edge, link_edge_after(start_edge, 5) - end_edge));
    else
      progress($sformatf("W = %0d, ended by %s, backlog %0d: first spectrum word valid %0.2f ns after the end word, at link edge %0d after core edge R + %0d",
                         1 << width_log2, ending, model.end_backlog, rise - end_edge, rise_edge, cycles));
  endtask

  task automatic test_readout_start();
    progress("first spectrum word after the end of an accumulation, link_out_ready high");
    ready_mode = READY_ALWAYS;
    marker_period = 0;
    source.clip_per_mille = 0;
    write_register('h06, 100);
    commit_settings();
    for (int trial = 0; trial < 4; trial++)
      readout_start_trial(trial < 2 ? 0 : 4, trial % 2, -1);
    progress("the same with each bank queue in turn filled at the end");
    for (int trial = 0; trial < 2 * BANKS; trial++)
      readout_start_trial(0, trial % 2, trial / 2);
    readout_start_trial(4, 0, 0);
    readout_start_trial(4, 1, 0);
    write_register('h01, 0);
    commit_settings();
  endtask

  // Ready after a reset

  longint link_edges;
  int link_release_edges = 1000;
  int core_release_edges = 1000;
  int ready_rise_link;
  int ready_rise_core;
  bit ready_early_seen;
  int run_late_percent;

  // Count link edges since each release and hold link_in_ready to its earliest edge
  always @(posedge link_clk) begin
    link_edges++;
    if (link_rst_n !== 1'b1)
      link_release_edges = 0;
    else if (link_release_edges < 1000)
      link_release_edges++;
    if (core_rst_n !== 1'b1)
      core_release_edges = 0;
    else if (core_release_edges < 1000)
      core_release_edges++;
    if (link_release_edges == 0 || core_release_edges == 0) begin
      ready_rise_link = 0;
      ready_rise_core = 0;
      ready_early_seen = 0;
    end
    else if (monitor_enabled && link_in_ready === 1'b1) begin
      if (ready_rise_link == 0) begin
        ready_rise_link = link_release_edges;
        ready_rise_core = core_release_edges;
      end
      if (!ready_early_seen && (link_release_edges < 6 || core_release_edges < 4)) begin
        ready_early_seen = 1;
        fail($sformatf("link_in_ready is high at link edge %0d after the link release and %0d after the core release, before the 6th and the 4th",
                       link_release_edges, core_release_edges));
      end
    end
  end

  // Sweep with no late changes, then with every change late that may be, then
  // with the run's own share
  function automatic void late_share(int pass);
`ifdef EP_LATE_SYNC
    if (pass == 0)
      run_late_percent = sync_late_pkg::percent;
    sync_late_pkg::percent = pass == 0 ? 0 : (pass == 1 ? 100 : run_late_percent);
`endif
  endfunction

  // Spread of the phases that a sweep reached, in bins of a core cycle. A
  // sweep that reaches fewer bins than it was built for fails.
  int sweep_bins[int];

  function automatic void sweep_start();
    sweep_bins.delete();
  endfunction

  function automatic void sweep_note(real t, int slices);
    sweep_bins[int'($floor(core_phase_at(t) * slices))] = 1;
  endfunction

  function automatic void sweep_spread(string name, int slices, int promised);
    string reached;
    reached = "";
    foreach (sweep_bins[b])
      reached = {reached, $sformatf(" %0d", b)};
    progress($sformatf("%s: %0d of %0d phase bins of core_clk reached (%s ), %0d promised", name, sweep_bins.size(), slices, reached.substr(1, reached.len() - 1), promised));
    if (sweep_bins.size() < promised)
      fail($sformatf("%s: the sweep reached %0d distinct phase bins of core_clk, fewer than the %0d it promises", name, sweep_bins.size(), promised));
  endfunction

  // Find the first link edge, from at least 20 edges ahead, at which a link
  // reset of the given length that pulse_reset asserts there is released in
  // phase bin bin of 16 of core_clk. Wait for that edge.
  task automatic seek_release_phase(string name, int bin, real length_ns);
    real link_time;
    real start;
    real release_time;
    int bound;
    bound = phase_search_edges();
    link_time = link_edge_after($realtime, 20);
    for (int k = 0; k < bound; k++) begin
      start = clear_of_edges(link_time + 0.3);
      release_time = clear_of_edges(start + length_ns);
      if (int'($floor(core_phase_at(release_time) * 16)) == bin) begin
        #(link_time - $realtime);
        return;
      end
      link_time = link_edge_after(link_time);
    end
    fail($sformatf("phase search %s: no link reset released in phase bin %0d of 16 of core_clk within %0d link edges", name, bin, bound));
  endtask

  // Time link_in_ready after link resets, the core running, one release in
  // each sixteenth of the core cycle
  task automatic ready_after_link_reset();
    int earliest;
    int latest;
    int waited;
    real length;
    string name;
    progress("link reset alone at 16 phases of core_clk, link_in_ready timed from the release");
    earliest = 1000;
    latest = 0;
    for (int trial = 0; trial < (LATE_SYNC ? 48 : 16); trial++) begin
      if (trial % 16 == 0) begin
        late_share(trial / 16);
        sweep_start();
      end

      // Release 5 ns later in the link cycle after the first pass, where the
      // reset synchroniser may resolve late.
      length = RESET_MIN_NS + (trial < 16 ? 0.0 : 5.0);
      name = $sformatf("link reset alone, pass %0d", trial / 16);
      seek_release_phase(name, trial % 16, length);
      pulse_reset(0, 1, length, 1);
      sweep_note($realtime, 16);
      if (trial % 16 == 15)
        sweep_spread(name, 16, 16);
      waited = 0;
      while (ready_rise_link == 0 && waited < 20) begin
        @(posedge link_clk);
        waited++;
      end
      if (ready_rise_link == 0)
        continue;
      if (ready_rise_link < earliest)
        earliest = ready_rise_link;
      if (ready_rise_link > latest)
        latest = ready_rise_link;
      if (verbose)
        progress($sformatf("link_in_ready high at link edge %0d after the release", ready_rise_link));
      wait_requests();
    end
    progress($sformatf("link_in_ready high from link edge %0d to %0d after the release", earliest, latest));
    if (latest > 10)
      fail($sformatf("link_in_ready first high at link edge %0d after a link reset with the core running, expected 6 to 10", latest));
    if (earliest != 6)
      fail($sformatf("bench: no link reset of the sweep reached link edge 6 (earliest %0d)", earliest));
    if (!LATE_SYNC && latest != 7)
      fail($sformatf("bench: no link reset of the sweep reached link edge 7 (latest %0d)", latest));
    if (LATE_SYNC && latest < 8)
      fail($sformatf("bench: no link reset of the sweep resolved late past link edge 7 (latest %0d)", latest));
  endtask

  // Wait for a time, clear of every edge, that lies lag after a link edge and
  // lead before a core edge, to within 0.55 ns
  task automatic wait_for_phase(string name, real lag, real lead);
    real link_time;
    real target;
    real ahead;
    int bound;
    bound = phase_search_edges();
    link_time = link_edge_after($realtime);
    for (int k = 0; k < bound; k++) begin
      target = on_grid(link_time + lag);
      ahead = core_edge_after(target) - target;
      if (ahead > lead - 0.55 && ahead < lead + 0.55 && edge_distance(target) > 0.2) begin
        #(target - $realtime);
        return;
      end
      link_time = link_edge_after(link_time);
    end
    fail($sformatf("phase search %s: no time %0.1f ns after a link edge and %0.1f ns before a core edge within %0d link edges", name, lag, lead, bound));
  endtask

  // Release the link while the core is held in reset
  task automatic ready_with_core_held();
    real start;
    real lag;
    real lead;
    int earliest;
    int latest;
    int waited;
    progress("link released while the core is held in reset, link_in_ready timed from the core release");
    earliest = 1000;
    latest = 0;
    for (int trial = 0; trial < (LATE_SYNC ? 24 : 8); trial++) begin
      if (trial % 8 == 0) begin
        late_share(trial / 8);
        sweep_start();
      end
      start = clear_of_edges($realtime + 0.3);
      #(start - $realtime);
      core_rst_n = 0;
      core_reset_time = $realtime;
      ready_fault_seen = 0;
      core_reset_effects();
      random_inputs = 1;
      #(RESET_MIN_NS / 2.0);
      link_rst_n = 0;
      link_reset_time = $realtime;
      link_reset_effects();
      #(clear_of_edges($realtime + RESET_MIN_NS) - $realtime);
      link_rst_n = 1;

      // hold the core for 30 link edges past the link release
      for (int held = 1; held <= 30; held++) begin
        @(posedge link_clk);
        if (link_in_ready !== 1'b0) begin
          fail($sformatf("link_in_ready is high at link edge %0d after the link release with the core in reset", held));
          break;
        end
      end

      // Release the core 1 or 9 ns after a link edge and 0.8 to 7.4 ns
      // before a core edge, which spans the rise from the 4th to the 6th edge.
      lag = trial % 8 < 4 ? 1.0 : 9.0;
      lead = 0.8 + 2.2 * (trial % 4);
      wait_for_phase($sformatf("core release %0.1f ns after a link edge, %0.1f ns before a core edge", lag, lead), lag, lead);
      sweep_note($realtime, 16);
      if (trial % 8 == 7)
        sweep_spread($sformatf("core release with the link up, pass %0d", trial / 8), 16, 4);
      random_inputs = 0;
      send_read(0);
      core_rst_n = 1;
      waited = 0;
      while (ready_rise_core == 0 && waited < 20) begin
        @(posedge link_clk);
        waited++;
      end
      wait_requests();
      if (ready_rise_core == 0)
        continue;
      if (ready_rise_core < earliest)
        earliest = ready_rise_core;
      if (ready_rise_core > latest)
        latest = ready_rise_core;
      if (verbose)
        progress($sformatf("link_in_ready high at link edge %0d after the core release", ready_rise_core));
    end
    progress($sformatf("link_in_ready high from link edge %0d to %0d after the core release", earliest, latest));
    if (latest > 8)
      fail($sformatf("link_in_ready first high at link edge %0d after a core release with the link running, expected 4 to 8", latest));
    if (earliest != 4)
      fail($sformatf("bench: no core release of the sweep reached link edge 4 (earliest %0d)", earliest));
    if (!LATE_SYNC && latest != 6)
      fail($sformatf("bench: no core release of the sweep reached link edge 6 (latest %0d)", latest));
    if (LATE_SYNC && latest < 7)
      fail($sformatf("bench: no core release of the sweep resolved late past link edge 6 (latest %0d)", latest));
  endtask

  // Link reset and the output

  // Read STATE and compare it with an exact value
  task automatic expect_state(longint unsigned expected, string when);
    read_register('h07);
    if (last_read['h07] != expected[31:0])
      fail($sformatf("STATE read %h %s, expected %h", last_read['h07], when, expected[31:0]));
    else
      progress($sformatf("STATE read %h %s", expected[31:0], when));
  endtask

  task automatic expect_out_drops(longint expected);
    out_drop_min = expected;
    out_drop_max = expected;
    send_read('h1B);
    request_queue[$].check_out_drops = 1;
    wait_requests();
  endtask

  // Run peak traffic with clipped samples and count the peak words
  task automatic checked_peaks(int words, string setting);
    placement item;
    longint seen_before;
    seen_before = peaks_seen;
    source.clip_per_mille = 4;
    item = new_placement(PLACE_GAPS);
    item.gap_min = 20;
    item.gap_max = 60;
    place_now(item);
    start_markers(150, model.words + 10);
    core_words(words);
    marker_period = 0;
    source.clip_per_mille = 0;
    place_now(new_placement(PLACE_NONE));
    settle_peaks();
    if (peaks_seen - seen_before < 20)
      fail($sformatf("bench: only %0d peak words with %s", peaks_seen - seen_before, setting));
    else
      progress($sformatf("%0d peak words match the model with %s", peaks_seen - seen_before, setting));
  endtask

  // Keep served writes across a link reset
  task automatic served_writes_across_link_reset();
    progress("writes answered before a link reset keep their effect");
    write_register('h06, 100);
    commit_settings();
    write_register('h06, 1300);
    commit_settings();
    write_register('h04, 384);
    pulse_reset(0, 1, RESET_MIN_NS, 0);
    read_register('h06);
    read_register('h04);
    if (last_read['h06] != 1300 || last_read['h04] != 384)
      fail($sformatf("THRESHOLD read %0d and GAIN %0d after the link reset, expected 1300 and 384", last_read['h06], last_read['h04]));
    expect_state('h8, "after a link reset that followed a GAIN write");
    checked_peaks(600, "THRESHOLD 1300 committed before the link reset");
    commit_settings();
    checked_peaks(600, "GAIN 384 written before the link reset and committed after it");
    write_register('h04, 256);
    write_register('h06, 100);
    commit_settings();
  endtask

  // Hold a known number of peak words at the output, then reset the link
  task automatic waiting_words_link_reset(int count);
    longint first;
    longint lost_before;
    longint lost;
    first = source.word + 4;
    marker_at[first] = 1;
    for (int k = 0; k < count; k++)
      source.hg_override[(first + 2) * LANES + 24 * k + 5] = 900;
    ready_mode = READY_LOW;
    wait_word(first + 2 + (24 * count) / LANES + 60);
    peak_loss_mode = LOSS_LINK;
    lost_before = peaks_lost;
    pulse_reset(0, 1, RESET_MIN_NS, 0);
    ready_mode = READY_ALWAYS;
    settle_peaks();
    lost = peaks_lost - lost_before;
    if (count <= LINK_LOSS_SLACK + 1 && lost != count)
      fail($sformatf("%0d of %0d waiting peak words lost in the link reset, expected all", lost, count));
    else if (count > LINK_LOSS_SLACK + 1 && lost <= LINK_LOSS_SLACK)
      fail($sformatf("%0d of %0d waiting peak words lost in the link reset, expected at least %0d", lost, count, LINK_LOSS_SLACK + 1));
    else
      progress($sformatf("%0d of %0d waiting peak words lost in the link reset", lost, count));
    expect_out_drops(lost > LINK_LOSS_SLACK ? lost - LINK_LOSS_SLACK : 0);
  endtask

  // Reset the link in an accumulation and in its readout
  task automatic state_across_link_reset();
    longint first;
    longint remaining;
    placement item;
    progress("STATE across a link reset in the second extraction of E = 3");
    wait_word(1110);
    write_register('h06, 100);
    write_register('h02, 3);
    write_register('h01, 1);
    commit_settings();
    item = new_placement(PLACE_GAPS);
    item.gap_min = 20;
    item.gap_max = 60;
    place_now(item);
    first = source.word + 4;
    for (int k = 0; k < 4; k++)
      marker_at[first + 300 * k] = 1;
    wait_word(first + 400);
    pulse_reset(0, 1, RESET_MIN_NS, 0);
    expect_state('h0002_0001, "after a link reset in the second extraction");

    // hold the output until the FIFO and link_out are full
    progress("STATE and OUT_DROPS across a link reset in the readout, output held");
    while (!(packet_open && packet_word > 1000))
      @(posedge core_clk);
    ready_mode = READY_LOW;
    repeat (60)
      @(posedge link_clk);
    remaining = 4096 + STATUS_WORDS - packet_word;
    pulse_reset(0, 1, RESET_MIN_NS, 0);
    ready_mode = READY_ALWAYS;
    expect_state('h0003_0002, "after a link reset in the readout");
    while (readout_pending)
      @(posedge core_clk);
    expect_state(0, "once the rest of the packet was discarded");
    expect_out_drops(remaining - LINK_LOSS_SLACK);

    progress("spectrum after the cut packet, counting its last two status words as dropped");
    write_register('h02, 1);
    commit_settings();
    first = source.word + 4;
    marker_at[first] = 1;
    marker_at[first + 100] = 1;
    wait_spectra(spectra_seen + 1);
    place_now(new_placement(PLACE_NONE));
    write_register('h01, 0);
    commit_settings();
  endtask

  task automatic test_link_resets();
    int waiting_counts[5] = '{1, 9, 17, 18, 30};
    ready_mode = READY_ALWAYS;
    marker_period = 0;
    place_now(new_placement(PLACE_NONE));
    settle_peaks();
    ready_after_link_reset();
    ready_with_core_held();
    state_across_link_reset();
    served_writes_across_link_reset();
    progress("link resets with a known number of peak words waiting, output held");
    foreach (waiting_counts[k])
      waiting_words_link_reset(waiting_counts[k]);
  endtask

  // Traffic around resets

  // Commit a threshold and run peak-list traffic, also after a core reset
  task automatic peak_traffic_from_reset();
    placement item;
    write_register('h06, 100);
    commit_settings();
    item = new_placement(PLACE_GAPS);
    item.gap_min = 10;
    item.gap_max = 30;
    place_now(item);
    start_markers(120, model.words + 4);
  endtask

  task automatic stop_traffic();
    marker_period = 0;
    place_now(new_placement(PLACE_NONE));
    settle_peaks();
  endtask

  task automatic test_edges();
    placement item;
    longint m;

    // A marker in spectrum mode during the bank clear starts a skipped extraction
    progress("marker during the bank clear");
    write_register('h01, 1);
    commit_settings();
    marker_at[source.word + 8] = 1;
    core_words(40);
    read_register('h1A);
    write_register('h01, 0);
    commit_settings();
    wait_word(1200);
    progress("register range and address checks");
    send_write('h01, 'h51);
    send_write('h01, 'h71);
    send_write('h01, 'h41);
    send_write('h01, 'hFFFF_FF80);
    send_write('h02, 0);
    send_write('h02, 'hFFFF);
    send_write('h02, 'h1_0001);
    send_write('h05, 5);
    send_write('h05, 11);
    send_write('h05, 15);
    send_write('h05, 10);
    send_write('h05, 6);
    send_write('h03, 31);
    send_write('h03, 'hFFFF_FFE0);
    send_write('h04, 4095);
    send_write('h04, 0);
    send_write('h04, 'h100);
    send_write('h06, 'h8000);
    send_write('h06, 'h7FFF);
    send_raw(0, 0, 'h01);
    send_raw(3, 0, 'h02);
    send_raw(15, 0, 'h06);
    send_raw(1, 1, 'h06);
    send_raw(2, 8, 'h00);
    send_read('h08);
    send_read('h0F);
    send_read('h1C);
    send_read('hFF);
    send_read('hFFFF);
    send_write('h1C, 7);
    send_write('h8000, 7);
    send_write('h00, 0);
    send_write('h07, 1);
    send_write('h13, 1);
    send_write('h06, 'h1234);
    request_queue[$].data_gap = 1;
    send_write('h03, 7);
    request_queue[$].data_gap = 9;
    send_write('h03, 0);
    request_queue[$].data_gap = 3;
    for (int address = 0; address <= 6; address++)
      send_read(address);
    wait_requests();

    progress("negative threshold and extreme settings");
    source.clip_per_mille = 6;
    source.background = -300;
    write_settings(31, 4095, 10, -100);
    write_settings(31, 4095, 10, -20);
    item = new_placement(PLACE_GAPS);
    item.height_min = -200;
    item.height_max = 400;
    item.gap_min = 3;
    item.gap_max = 12;
    place_now(item);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    start_markers(150, 40);
    core_words(500);
    source.noise = 0;
    write_settings(0, 0, 6, -32768);
    core_words(500);
    marker_period = 0;
    place_now(new_placement(PLACE_NONE));
    settle_peaks();

    // Apexes on both sides of index 2^20 - 1 in one long extraction
    progress("extraction beyond index 2^20 - 1");
    write_settings(0, 256, 6, 50);
    m = source.word + 4;
    marker_at[m] = 1;
    wait_word(m + 65536 - 40);
    item = new_placement(PLACE_GAPS);
    item.gap_min = 5;
    item.gap_max = 40;
    item.length = 16 * 70;
    place_now(item);
    wait_word(m + 65536 + 40);
    settle_peaks();

    progress("E = 1 at W = 2 with bin-edge fractions");
    source.clip_per_mille = 0;
    source.background = 0;
    source.noise = 0;
    place_now(new_placement(PLACE_NONE));
    write_settings(0, 256, 6, 50);
    write_register('h02, 1);
    write_register('h01, 'h11);
    commit_settings();
    wait_word(1110);
    directed_extraction(24);
    wait_spectra(1);
  endtask

  // Two totals driven to the two ends of the 32-bit range at W = 16
  task automatic test_saturation();
    longint m;
    longint base;
    write_settings(0, 4095, 6, -32768);
    write_register('h02, 1800);
    write_register('h01, 'h41);
    commit_settings();
    wait_word(1110);
    source.noise = 0;
    place_now(new_placement(PLACE_NONE));
    progress("1800 extractions into totals 0 and 1");
    m = source.word + 8;
    for (int k = 0; k < 1801; k++) begin
      marker_at[m] = 1;
      base = m * LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        source.hg_override[base + lane] = 2047;
        source.lg_override[base + lane] = lane % 2 == 0 ? 2047 : 2046;
        source.hg_override[base + LANES + lane] = -2048;
        source.lg_override[base + LANES + lane] = lane % 2 == 0 ? -2048 : -2046;
      end
      for (int lane = -2; lane < 2 * LANES + 2; lane++)
        if (lane < 0 || lane >= 2 * LANES)
          source.lg_override[base + lane] = 0;
      m += 6;
      if (k % 64 == 63)
        wait_word(m - 200);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_spectra(1, 1);
    read_counters();
  endtask

  // Write set A or B
  task automatic write_set(int set);
    send_write('h03, set == 0 ? 3 : 9);
    send_write('h04, set == 0 ? 256 : 384);
    send_write('h05, set == 0 ? 6 : 10);
    send_write('h06, set == 0 ? 100 : 250);
    wait_requests();
  endtask

  // Run one extraction with features
  task automatic feature_extraction();
    longint m;
    m = source.word + 2;
    marker_at[m] = 1;
    plant_features(m);
    wait_word(m + 30);
    repeat (20)
      @(posedge link_clk);
  endtask

  // Check the model's extraction settings
  function automatic void expect_extraction(int delay, int gain, int prewindow, int threshold);
    extraction item;
    item = model.current;
    if (item.delay != delay || item.gain != gain || item.prewindow != prewindow || item.threshold != threshold)
      fail($sformatf("bench: extraction %0d has D %0d G %0d p %0d T %0d, expected %0d %0d %0d %0d", item.number, item.delay, item.gain, item.prewindow, item.threshold, delay, gain, prewindow, threshold));
    else
      progress($sformatf("extraction %0d matched with D %0d, G %0d, p %0d, T %0d", item.number, delay, gain, prewindow, threshold));
  endfunction

  task automatic expect_written(bit expected, string after);
    read_state();
    if (last_read['h07][3] != expected)
      fail($sformatf("STATE bit 3 is %0d after %s, expected %0d", last_read['h07][3], after, expected));
    else
      progress($sformatf("STATE bit 3 is %0d after %s", expected, after));
  endtask

  function automatic bit same_words(longint unsigned first[$], longint unsigned second[$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[k])
      if (first[k] != second[k])
        return 0;
    return 1;
  endfunction

  // Run one commit trial
  task automatic commit_trial(int offset, int target, ref real latest_old, ref real earliest_new);
    request_item item;
    longint plateau;
    int chosen;
    real after_launch;
    string order;
    string outcome;

    // plateau that only p = 10 reaches
    write_set(target);
    plateau = source.word + 2;
    for (longint n = plateau * LANES; n < (plateau + 20) * LANES; n++)
      source.hg_override[n] = 64;
    wait_word(plateau + 30);

    // commit with a marker in flight
    capture_peaks = 1;
    captured.delete();
    markers_may_meet = 1;
    item = new_request(1, 'h08, 1, 1, 0);
    item.marker_offset = offset;
    item.outcome_pending = 1;
    item.data_gap = 2;
    trial_request = item;
    request_queue.push_back(item);
    wait_requests();
    wait_word(trial_marker_word + 40);
    repeat (30)
      @(posedge link_clk);
    capture_peaks = 0;
    markers_may_meet = 0;
    trial_request = null;

    // compare with all sixteen mixes
    chosen = 15;
    if (variants.size() == 0) begin
      if (!same_words(captured, model.peaks))
        fail($sformatf("offset %0d: %0d peak words differ from the new settings after the response", offset, captured.size()));
    end
    else begin
      for (int subset = 1; subset < 15; subset++)
        if (same_words(variants[subset].peaks, variants[0].peaks) || same_words(variants[subset].peaks, variants[15].peaks))
          fail($sformatf("bench: offset %0d cannot tell mix %0d from all old or all new", offset, subset));
      chosen = -1;
      for (int subset = 0; subset < 16; subset++)
        if (chosen < 0 && same_words(captured, variants[subset].peaks))
          chosen = subset;
      if (chosen > 0 && chosen < 15)
        fail($sformatf("offset %0d: the extraction took a mix of old and new settings (new for mask %b of D, G, p, T)", offset, chosen[3:0]));
      else if (chosen < 0)
        fail($sformatf("offset %0d: %0d peak words match no mix of old and new settings", offset, captured.size()));
      model = variants[chosen < 0 ? 15 : chosen];
      model.commit();
      variants.delete();
    end
    model.peaks.delete();

    // record when the marker entered
    after_launch = marker_time - item.launch_time;
    order = marker_time > item.answer_time ? "after" : "before";
    if (after_launch < 0 && chosen == 15)
      fail($sformatf("offset %0d: a marker %0.1f ns before the COMMIT data word took the new settings", offset, -after_launch));
    if (chosen == 15) begin
      outcome = "new";
      if (after_launch < earliest_new)
        earliest_new = after_launch;
    end
    else begin
      outcome = chosen == 0 ? "old" : "mixed";
      if (after_launch > latest_old)
        latest_old = after_launch;
    end
    progress($sformatf("offset %0d: marker entered %0.1f ns after the COMMIT data word, at core edge %0d after it, %s its response: %s settings",
                       offset, after_launch, core_edges_between(item.launch_time, marker_time), order, outcome));
  endtask

  task automatic test_commit();
    placement item;
    real latest_old;
    real earliest_new;
    ready_mode = READY_ALWAYS;
    progress("set A committed: D 3, G 256, p 6, T 100");
    write_set(0);
    commit_settings();
    wait_word(100);
    feature_extraction();
    expect_extraction(3, 256, 6, 100);

    progress("GAIN and THRESHOLD of set B written around a marker, no commit");
    write_register('h04, 384);
    feature_extraction();
    expect_extraction(3, 256, 6, 100);
    write_register('h06, 250);
    feature_extraction();
    expect_extraction(3, 256, 6, 100);
    settle_peaks();

    progress("GAIN and THRESHOLD committed, marker after the response");
    commit_settings();
    feature_extraction();
    expect_extraction(3, 384, 6, 250);
    settle_peaks();

    progress("STATE bit 3 and COMMIT");
    expect_written(0, "a commit");
    write_register('h03, 9);
    expect_written(1, "a DELAY write");
    commit_settings();
    expect_written(0, "the commit");
    write_register('h05, 5);
    write_register('h00, 1);
    write_register('h20, 1);
    expect_written(0, "refused writes to PREWINDOW, ID and 0x20");
    write_register('h08, 'hFFFE);
    expect_written(0, "a COMMIT write with bit 0 low");
    write_register('h04, 256);
    expect_written(1, "a GAIN write");
    write_register('h05, 11);
    expect_written(1, "a refused PREWINDOW write");
    write_register('h08, 'h2);
    expect_written(1, "a COMMIT write with bit 0 low");
    feature_extraction();
    expect_extraction(9, 384, 6, 250);
    read_register('h08);
    if (last_read['h08] != 0)
      fail($sformatf("COMMIT read %h", last_read['h08]));
    write_register('h08, 'hFFFF_FFFF);
    expect_written(0, "a COMMIT write of all ones");
    feature_extraction();
    expect_extraction(9, 256, 6, 250);
    settle_peaks();

    progress("markers at every cycle offset around a commit in flight");
    write_set(0);
    commit_settings();
    latest_old = -1000.0;
    earliest_new = 1000.0;
    for (int offset = 0; offset < 20; offset++)
      commit_trial(offset, offset % 2 == 0 ? 1 : 0, latest_old, earliest_new);
    progress($sformatf("markers up to %0.1f ns after the COMMIT data word took the old settings, markers from %0.1f ns on the new",
                       latest_old, earliest_new));
    settle_peaks();

    progress("MODE and EXTRACTIONS committed during an accumulation");
    write_set(0);
    write_register('h02, 3);
    write_register('h01, 1);
    commit_settings();
    item = new_placement(PLACE_GAPS);
    item.gap_min = 3;
    item.gap_max = 13;
    place_now(item);
    start_markers(300, model.words + 10);
    while (model.acc_state != ACC_RUNNING || model.acc_count < 2 || model.words - last_marker_word < 30)
      @(posedge core_clk);
    send_write('h01, 'h21);
    send_write('h02, 2);
    send_write('h08, 1);
    wait_requests();
    wait_spectra(1);
    if (last_status[0][31:16] != 3)
      fail($sformatf("spectrum 0 counts %0d extractions, expected the 3 of its start", last_status[0][31:16]));
    while (model.acc_state != ACC_RUNNING)
      @(posedge core_clk);
    if (model.acc_width_log2 != 2 || model.acc_target != 2)
      fail("bench: the next accumulation does not start with w 2 and E 2");
    wait_spectra(2, 1);
    if (last_status[0][31:16] != 2)
      fail($sformatf("spectrum 1 counts %0d extractions, expected 2", last_status[0][31:16]));
    marker_period = 0;
    write_register('h01, 0);
    commit_settings();
    accumulation_sweep("MODE, EXTRACTIONS and the extraction settings at every cycle offset around a commit in flight", '{'h01, 'h11}, 1, 62);
    accumulation_sweep("peak-list and spectrum mode swapped at every other cycle offset around a commit in flight", '{'h00, 'h11}, 2, 61);
  endtask

  // Accumulation settings at a commit in flight

  // Push a word into the forked models. In an accumulation trial the mixes
  // take the new settings right after the trial marker, since every later
  // marker comes after the response, and once every accumulation has ended
  // the words are kept for the chosen model alone. The skipped outcomes of a
  // readout probe end their readout right after the marker.
  function automatic void push_variants();
    if (variants_frozen) begin
      missed_hg.push_back(drive_hg);
      missed_lg.push_back(drive_lg);
      missed_marker.push_back(drive_marker);
      return;
    end
    foreach (variants[k])
      variants[k].push_word(drive_hg, drive_lg, drive_marker);
    if (probe_forked) begin
      variants[1].readout_done();
      variants[2].readout_done();
      probe_forked = 0;
    end
    if (trial_accumulation && drive_marker && variants.size() > 0 && !variants_committed) begin
      foreach (variants[k])
        variants[k].commit();
      variants_committed = 1;
    end
  endfunction

  // Words that a model predicts for the trial: peak words, then its packets
  function automatic void predicted(event_processor_model item, ref longint unsigned words[$], ref logic [1:0] kinds[$]);
    words.delete();
    kinds.delete();
    foreach (item.peaks[k]) begin
      words.push_back(item.peaks[k]);
      kinds.push_back(2'd0);
    end
    foreach (item.packets[p]) begin
      item.capture_status(item.packets[p]);
      for (int k = 0; k < 4096; k++) begin
        words.push_back({item.packets[p].totals[2 * k + 1], item.packets[p].totals[2 * k]});
        kinds.push_back(2'd1);
      end
      foreach (item.packets[p].status[k]) begin
        words.push_back(item.packets[p].status[k]);
        kinds.push_back(2'd3);
      end
    end
  endfunction

  function automatic bit same_output(longint unsigned words[$], logic [1:0] kinds[$], longint unsigned other_words[$], logic [1:0] other_kinds[$]);
    if (words.size() != other_words.size())
      return 0;
    foreach (words[k])
      if (words[k] != other_words[k] || kinds[k] != other_kinds[k])
        return 0;
    return 1;
  endfunction

  // Check the captured words in the usual way against the chosen model
  function automatic void replay_captured();
    foreach (captured_words[k])
      case (captured_kinds[k])
        2'd0: check_peak(captured_words[k]);
        2'd1: check_spectrum(captured_words[k], captured_last[k]);
        default: check_status(captured_words[k], captured_last[k]);
      endcase
    captured_words.delete();
    captured_kinds.delete();
    captured_last.delete();
  endfunction

  // Commit set A or B with its MODE and EXTRACTIONS, with a marker in flight
  task automatic accumulation_trial(int offset, int gap, int target, int modes[2], int least_told, ref real latest_old, ref real earliest_new);
    request_item item;
    longint plateau;
    longint unsigned old_words[$];
    logic [1:0] old_kinds[$];
    longint unsigned new_words[$];
    logic [1:0] new_kinds[$];
    longint unsigned mix_words[$];
    logic [1:0] mix_kinds[$];
    longint unsigned seen_words[$];
    logic [1:0] seen_kinds[$];
    int chosen;
    int mixes_told;
    string told;
    real after_launch;
    int marker_edge;
    string outcome;

    // new set, and a plateau that only p = 10 reaches
    while (readout_pending || packet_open || model.acc_state != ACC_IDLE)
      @(posedge core_clk);
    write_set(target);
    send_write('h01, modes[target]);
    send_write('h02, target == 0 ? 1 : 2);
    wait_requests();
    plateau = source.word + 2;
    for (longint n = plateau * LANES; n < (plateau + 20) * LANES; n++)
      source.hg_override[n] = 64;
    wait_word(plateau + 30);

    // commit with the first of four markers in flight
    capture_packets = 1;
    markers_may_meet = 1;
    trial_accumulation = 1;
    variants_committed = 0;
    variants_frozen = 0;
    item = new_request(1, 'h08, 1, 1, 0);
    item.marker_offset = offset;
    item.outcome_pending = 1;
    item.data_gap = gap;
    trial_request = item;
    request_queue.push_back(item);
    wait_requests();
    markers_may_meet = 0;
    for (int k = 1; k < 4; k++) begin
      marker_at[trial_marker_word + 40 * k] = 1;
      source.hg_override[(trial_marker_word + 40 * k + 5) * LANES + 6] = 700;
    end
    wait_word(trial_marker_word + 130);
    variants_frozen = variants.size() > 0;
    trial_request = null;

    // wait for the spectrum, if any, and for the output to fall quiet
    settle_quiet();
    capture_packets = 0;
    seen_words = captured_words;
    seen_kinds = captured_kinds;

    // compare with every mix of old and new settings
    mixes_told = -1;
    if (variants.size() == 0) begin
      predicted(model, new_words, new_kinds);
      chosen = same_output(seen_words, seen_kinds, new_words, new_kinds) ? 63 : -1;
      if (chosen < 0)
        fail($sformatf("offset %0d gap %0d: a marker after the COMMIT response did not take the new settings", offset, gap));
    end
    else begin
      predicted(variants[0], old_words, old_kinds);
      predicted(variants[63], new_words, new_kinds);
      chosen = -1;
      if (same_output(seen_words, seen_kinds, old_words, old_kinds))
        chosen = 0;
      else if (same_output(seen_words, seen_kinds, new_words, new_kinds))
        chosen = 63;
      mixes_told = 0;
      for (int subset = 1; subset < 63; subset++) begin
        predicted(variants[subset], mix_words, mix_kinds);
        if (!same_output(mix_words, mix_kinds, old_words, old_kinds) && !same_output(mix_words, mix_kinds, new_words, new_kinds))
          mixes_told++;
        if (chosen < 0 && same_output(seen_words, seen_kinds, mix_words, mix_kinds))
          chosen = subset;
      end
      if (mixes_told < least_told)
        fail($sformatf("bench: offset %0d gap %0d tells only %0d of 62 mixes from all old and all new, expected %0d", offset, gap, mixes_told, least_told));
      if (chosen > 0 && chosen < 63)
        fail($sformatf("offset %0d gap %0d: the accumulation took a mix of old and new settings (new for mask %b of D, G, p, T, MODE, EXTRACTIONS)", offset, gap, chosen[5:0]));
      else if (chosen < 0)
        fail($sformatf("offset %0d gap %0d: %0d words match no mix of old and new settings", offset, gap, seen_words.size()));
      model = variants[chosen < 0 ? 63 : chosen];
      model.commit();
      variants.delete();
    end

    // bring the chosen model up to date, then check every word the usual way
    foreach (missed_hg[k])
      model.push_word(missed_hg[k], missed_lg[k], missed_marker[k]);
    missed_hg.delete();
    missed_lg.delete();
    missed_marker.delete();
    variants_frozen = 0;
    trial_accumulation = 0;
    replay_captured();
    settle_peaks();

    // record when the marker entered
    told = mixes_told < 0 ? "no mixes forked" : $sformatf("%0d mixes told apart", mixes_told);
    after_launch = trial_marker_time - item.launch_time;
    marker_edge = core_edges_between(item.launch_time, trial_marker_time);
    if (marker_edge <= 2 && chosen == 63)
      fail($sformatf("offset %0d gap %0d: a marker %0.1f ns after the COMMIT data word, at core edge %0d after it, took the new settings", offset, gap, after_launch, marker_edge));
    if (marker_edge > 4 && chosen == 0)
      fail($sformatf("offset %0d gap %0d: a marker %0.1f ns after the COMMIT data word, at core edge %0d after it, took the old settings", offset, gap, after_launch, marker_edge));
    if (chosen == 63) begin
      outcome = "new";
      if (after_launch < earliest_new)
        earliest_new = after_launch;
    end
    else begin
      outcome = chosen == 0 ? "old" : "mixed";
      if (after_launch > latest_old)
        latest_old = after_launch;
    end
    progress($sformatf("offset %0d gap %0d: marker entered %0.1f ns after the COMMIT data word, %s its response: %s MODE %h, EXTRACTIONS %0d and extraction settings (%s)",
                       offset, gap, after_launch, trial_marker_time > item.answer_time ? "after" : "before", outcome,
                       chosen == 0 ? modes[1 - target] : modes[target], (chosen == 0 ? 1 - target : target) == 0 ? 1 : 2, told));
  endtask

  // Wait for the output to stay quiet for 400 link cycles
  task automatic settle_quiet();
    longint quiet_from;
    forever begin
      quiet_from = link_words;
      repeat (400)
        @(posedge link_clk);
      if (link_words == quiet_from)
        break;
    end
  endtask

  // Sweep the marker over the commit's data word in steps of about 4 ns, by
  // the marker's word and the gap before the data word, then twice after the
  // response. In peak-list mode EXTRACTIONS has no effect, so a sweep that
  // swaps the modes can tell only 61 of the 62 mixes apart.
  task automatic accumulation_sweep(string name, int modes[2], int step, int least_told);
    real latest_old;
    real earliest_new;
    int target;
    progress(name);
    quiet_start();
    write_set(0);
    write_register('h01, modes[0]);
    write_register('h02, 1);
    commit_settings();
    latest_old = -1000.0;
    earliest_new = 1000.0;
    target = 1;
    for (int offset = 0; offset < 8; offset += step)
      for (int gap = 4; gap >= 2; gap--) begin
        accumulation_trial(offset, gap, target, modes, least_told, latest_old, earliest_new);
        target = 1 - target;
      end
    accumulation_trial(10, 2, target, modes, least_told, latest_old, earliest_new);
    accumulation_trial(14, 2, 1 - target, modes, least_told, latest_old, earliest_new);
    progress($sformatf("markers up to %0.1f ns after the COMMIT data word took the old settings, markers from %0.1f ns on the new",
                       latest_old, earliest_new));
    quiet_start();
  endtask

  // Markers against requests and readouts

  // Fork the outcomes of a marker near the end of a readout: it starts an
  // accumulation, or it is skipped and counted in this status packet or the
  // next one
  function automatic void fork_probe();
    event_processor_model twin;
    if (!(probe_fork_armed && drive_marker && model.words == probe_word))
      return;
    probe_fork_armed = 0;
    twin = model.copy();
    twin.readout_done();
    variants.push_back(twin);
    variants.push_back(model.copy());
    twin = model.copy();
    if (twin.packets.size() > 0)
      twin.capture_status(twin.packets[0]);
    variants.push_back(twin);
    probe_forked = 1;
  endfunction

  function automatic void count_outcome(string outcome);
    if (!probe_outcomes.exists(outcome))
      probe_outcomes[outcome] = 0;
    probe_outcomes[outcome]++;
  endfunction

  // Settle a read that probes a marker
  function automatic void answer_probe(request_item item, logic [63:0] data);
    longint unsigned expected;
    longint unsigned status[$];
    real offset;
    int edges;
    int chosen;
    bit seen;
    string outcome;
    string side;
    if (data[63:56] != STATUS_DONE) begin
      fail($sformatf("probe read answered %h", data));
      return;
    end

    // a marker in an accumulation, counted or not by a read soon after it
    if (item.probe == 1) begin
      offset = item.launch_time - probe_time;
      edges = core_edges_between(probe_time, item.launch_time);
      expected = model.state_value();
      seen = data[31:0] == expected[31:0];
      expected[31:16] = expected[31:16] - 1;
      if (!seen && data[31:0] != expected[31:0])
        fail($sformatf("STATE read %h, expected %h or the count before the marker", data[31:0], model.state_value()));
      else if (edges >= 11 && !seen)
        fail($sformatf("STATE read %0.1f ns after a marker (at core edge %0d after it) misses it", offset, edges));
      else if (edges <= 8 && seen)
        fail($sformatf("STATE read %0.1f ns after a marker (at core edge %0d after it) shows it", offset, edges));
      outcome = seen ? "shows the marker" : "misses the marker";
      count_outcome({"STATE ", outcome});
      progress($sformatf("STATE header taken %0.1f ns after the marker word, after core edge %0d from it: the read %s", offset, edges, outcome));
      return;
    end

    // a skipped marker, counted by this read of SKIPPED or left for the next
    if (item.probe == 3) begin
      edges = core_edges_between(probe_times[0], item.launch_time);
      offset = item.launch_time - probe_times.pop_front();
      expected = probe_counts.pop_front() - skips_read;
      seen = data[31:0] == expected;
      if (!seen && data[31:0] != expected - 1)
        fail($sformatf("SKIPPED read %0d, expected %0d, or %0d without the last marker", data[31:0], expected, expected - 1));
      else if (edges >= 13 && !seen)
        fail($sformatf("SKIPPED read %0.1f ns after a skipped marker (at core edge %0d after it) misses it", offset, edges));
      else if (edges <= 10 && seen)
        fail($sformatf("SKIPPED read %0.1f ns after a skipped marker (at core edge %0d after it) counts it", offset, edges));
      skips_read += data[31:0];
      outcome = seen ? "counts the marker" : "leaves the marker to the next read";
      count_outcome({"SKIPPED ", outcome});
      progress($sformatf("SKIPPED header taken %0.1f ns after the marker word, after core edge %0d from it: the read %s", offset, edges, outcome));
      return;
    end

    // a marker near the end of a readout: starts or skipped
    foreach (captured_words[k])
      if (captured_kinds[k] == 2'd3)
        status.push_back(captured_words[k]);
    if (variants.size() != 3) begin
      fail("bench: no outcomes forked at the probe marker");
      return;
    end
    chosen = -1;
    if (data[0])
      chosen = 0;
    else
      for (int k = 1; k < 3; k++) begin
        variants[k].capture_status(variants[k].packets[0]);
        if (chosen < 0 && status.size() == STATUS_WORDS && status[6] == variants[k].packets[0].status[6])
          chosen = k;
      end
    if (chosen < 0) begin
      fail($sformatf("STATE %h and skip count %h after the probe marker match no outcome", data[31:0], status.size() > 6 ? status[6] : 0));
      chosen = 1;
    end
    model = variants[chosen];
    variants.delete();
    capture_packets = 0;
    if (packet_open && model.packets.size() > 0)
      packet = model.packets[0];
    replay_captured();

    // The readout ended before the marker in every outcome
    readout_pending = 0;
    expected = model.state_value();
    if (data[31:0] != expected[31:0])
      fail($sformatf("STATE read %h after the probe marker, expected %h", data[31:0], expected[31:0]));

    // Markers more than 17 Tl + 10 Tc before the edge that takes status word
    // 6 are skipped, those less than 4 Tl + 10 Tc before it start the next
    // accumulation, and those more than 17 Tl + 17 Tc before it are counted
    // in this packet. Each sum is taken along the edges: core edge 10 or 17
    // from the marker word against link edge 17 or 4 before status word 6.
    offset = probe_time - status_last_time;
    if (core_edge_after(probe_time, 10) < link_edge_before(status_last_time, 17) && chosen == 0)
      fail($sformatf("marker %0.1f ns before status word 6 was taken, over 17 Tl + 10 Tc, started an accumulation", -offset));
    if (core_edge_after(probe_time, 10) >= link_edge_before(status_last_time, 4) && chosen != 0)
      fail($sformatf("marker %0.1f ns before status word 6 was taken, under 4 Tl + 10 Tc, was skipped", -offset));
    if (core_edge_after(probe_time, 17) < link_edge_before(status_last_time, 17) && chosen == 2)
      fail($sformatf("marker %0.1f ns before status word 6 was taken, over 17 Tl + 17 Tc, was counted in the next packet", -offset));
    case (chosen)
      0: outcome = "starts an accumulation";
      1: outcome = "skipped, counted in this packet";
      default: outcome = "skipped, counted in the next packet";
    endcase
    count_outcome(outcome);
    side = offset < 0 ? "before" : "after";
    progress($sformatf("marker taken %0.1f ns %s status word 6 was taken: %s", offset < 0 ? -offset : offset, side, outcome));
  endfunction

  // Read STATE with its header taken at a given time after a marker
  task automatic state_probe(real after);
    longint word;
    request_item item;
    word = source.word + 4;
    probe_word = word;
    marker_at[word] = 1;
    wait_word(word + 1);
    #(probe_time + after - 15.0 - $realtime);
    item = new_request(2, 'h07, 0, 0, 0);
    item.probe = 1;
    request_queue.push_back(item);
    wait_requests();
    wait_word(word + 40);
  endtask

  // Read SKIPPED at swept times after markers skipped during one readout.
  // The responses wait for the end of the packet, four at most.
  task automatic skipped_probes(real after[$]);
    longint word;
    request_item item;
    while (!(packet_open && packet_word >= 400))
      @(posedge core_clk);
    markers_may_meet = 1;
    foreach (after[k]) begin
      word = source.word + 4;
      probe_word = word;
      marker_at[word] = 1;
      wait_word(word + 1);
      #(probe_time + after[k] - 15.0 - $realtime);
      item = new_request(2, 'h1A, 0, 0, 0);
      item.probe = 3;
      request_queue.push_back(item);
      while (!item.launched)
        @(posedge link_clk);
      wait_word(word + 30);
    end
    if (!packet_open)
      fail("bench: the readout ended during the SKIPPED probes");
    markers_may_meet = 0;
    wait_requests();
  endtask

  // Place a marker at a time before or after status word 6 is taken
  task automatic readout_probe(real offset);
    longint last_word;
    longint probe_at;
    longint following;
    real status_edge;
    request_item item;
    while (!(packet_open && packet_word >= 1))
      @(posedge core_clk);
    @(posedge core_clk);
    status_edge = link_edge_after(packet_first_time, 4102);
    last_word = model.words + core_edges_between($realtime, status_edge);
    probe_at = model.words + core_edges_between($realtime, status_edge + offset);
    following = (probe_at > last_word ? probe_at : last_word) + 40;
    probe_word = probe_at;
    marker_at[probe_at] = 1;
    marker_at[following] = 1;
    marker_at[following + 40] = 1;
    source.hg_override[(probe_at + 5) * LANES + 3] = 700;
    source.hg_override[(following + 5) * LANES + 9] = 900;
    capture_packets = 1;
    probe_fork_armed = 1;
    wait_word(following - 20);
    item = new_request(2, 'h07, 0, 0, 0);
    item.probe = 2;
    request_queue.push_back(item);
    wait_requests();
    if (capture_packets) begin
      fail("bench: the readout probe was never settled");
      capture_packets = 0;
      replay_captured();
    end
  endtask

  task automatic test_markers();
    real offsets[$];
    quiet_start();

    progress("STATE read at swept times after a marker in an accumulation");
    write_register('h02, 23);
    write_register('h01, 1);
    commit_settings();
    wait_word(1110);
    marker_at[source.word + 4] = 1;
    core_words(40);
    for (int k = 0; k < 21; k++)
      state_probe((8.5 + 0.25 * k) * core_edge_period);
    marker_at[source.word + 4] = 1;
    wait_spectra(spectra_seen + 1);

    progress("SKIPPED read at swept times after markers skipped during a readout");
    write_register('h02, 1);
    commit_settings();
    read_register('h1A);
    skips_read = 0;
    probe_times.delete();
    probe_counts.delete();
    for (int k = 0; k < 4; k++) begin
      marker_at[source.word + 4] = 1;
      marker_at[source.word + 44] = 1;
      skipped_probes('{(11.0 + k * 0.25) * core_edge_period, (12.0 + k * 0.25) * core_edge_period,
                       (13.0 + k * 0.25) * core_edge_period, (14.0 + k * 0.25) * core_edge_period});
      while (packet_open || readout_pending)
        @(posedge core_clk);
    end

    // take the probes' reads off the model's count, then read the rest
    model.register_count[COUNT_SKIPPED] -= skips_read;
    read_register('h1A);

    // Alternate the bin width by a commit in each accumulation, so that each
    // packet shows which marker started its accumulation
    progress("marker at swept times around the end of a readout");
    marker_at[source.word + 4] = 1;
    marker_at[source.word + 44] = 1;
    offsets = '{-420.0, -340.0, -300.0, -60.0, -20.0, 20.0};
    for (int k = 0; k < 22; k++)
      offsets.push_back(-280.0 + 9.0 * k);
    offsets.sort();
    foreach (offsets[k]) begin
      readout_probe(offsets[k]);
      write_register('h01, k % 2 == 0 ? 'h11 : 'h01);
      commit_settings();
    end
    wait_spectra(spectra_seen + 1);
    foreach (probe_outcomes[outcome])
      progress($sformatf("%0d markers: %s", probe_outcomes[outcome], outcome));
    quiet_start();
  endtask

  // Start from peak-list mode with no accumulation, readout or peak waiting
  task automatic quiet_start();
    marker_period = 0;
    place_now(new_placement(PLACE_NONE));
    ready_mode = READY_ALWAYS;
    write_register('h01, 0);
    write_register('h06, 100);
    commit_settings();
    while (model.acc_state == ACC_RUNNING) begin
      marker_at[source.word + 4] = 1;
      core_words(40);
    end
    while (model.packets.size() > 0 || packet_open || readout_pending)
      @(posedge core_clk);
    settle_peaks();
  endtask

  // Peak drops by position

  // Hold the output and track the buffer fill. With an empty output, words
  // move past the buffer only once it refuses words, so up to 18 refused
  // words may still be taken late, in order.
  task automatic hold_for_burst(bit output_filled);
    read_register('h19);
    ready_mode = READY_LOW;
    model.peak_fill_exact = 1;
    model.peak_accepted = 0;
    model.peak_outlet = output_filled ? PEAK_PAST_BUFFER : 0;
    model.peaks_refused.delete();
    model.peaks_refused_word.delete();
    late_window = output_filled ? 0 : PEAK_PAST_BUFFER;
    late_taken = 0;
    late_index = 0;
  endtask

  // Take a refused word that moved into the room freed past the buffer
  function automatic bit late_peak(logic [63:0] data);
    for (int k = late_index; k < model.peaks_refused.size(); k++)
      if (model.peaks_refused[k] == data) begin
        if (late_taken == late_window)
          fail($sformatf("peak word %h taken late after %0d late words", data, late_taken));
        late_taken++;
        late_index = k;
        model.peaks_refused.delete(k);
        model.peaks_refused_word.delete(k);
        return 1;
      end
    return 0;
  endfunction

  function automatic longint peak_sample(longint unsigned data);
    return (data[63:36] + 128) / 256;
  endfunction

  function automatic string peak_place(longint unsigned data);
    return $sformatf("extraction %0d sample %0d", data[15:0], peak_sample(data));
  endfunction

  // Release the output, then check the delivered count and PEAK_DROPS
  task automatic release_burst(longint arrived, longint delivered_before, int first_word, int first_lane);
    longint refused;
    longint delivered;
    int lane;
    core_words(40);
    ready_mode = READY_ALWAYS;
    settle_peaks();
    model.peak_fill_exact = 0;
    model.peaks_taken_late(late_taken);
    refused = model.peaks_refused.size();
    delivered = peaks_seen - delivered_before;
    if (late_taken > 0)
      progress($sformatf("%0d refused words taken late as room opened past the buffer", late_taken));
    if (late_window > 0 && arrived > PEAK_CAPACITY + PEAK_PAST_BUFFER && late_taken != late_window)
      fail($sformatf("%0d refused words taken late, expected %0d", late_taken, late_window));
    late_window = 0;
    if (refused > 0)
      progress($sformatf("%0d peak words delivered, %0d dropped, the first at %s (burst word %0d), the last at %s (burst word %0d)",
                         delivered, refused, peak_place(model.peaks_refused[0]), model.peaks_refused_word[0] - burst_first,
                         peak_place(model.peaks_refused[$]), model.peaks_refused_word[$] - burst_first));
    if (delivered + refused != arrived)
      fail($sformatf("%0d peak words delivered and %0d dropped of %0d", delivered, refused, arrived));
    if (arrived > PEAK_CAPACITY + PEAK_PAST_BUFFER && delivered != PEAK_CAPACITY + PEAK_PAST_BUFFER)
      fail($sformatf("%0d peak words delivered from a burst into a held output, expected %0d",
                     delivered, PEAK_CAPACITY + PEAK_PAST_BUFFER));
    if (refused > 0) begin
      lane = peak_sample(model.peaks_refused[0]) % LANES;
      if (model.peaks_refused_word[0] - burst_first != first_word || lane != first_lane)
        fail($sformatf("first drop at burst word %0d lane %0d, expected word %0d lane %0d",
                       model.peaks_refused_word[0] - burst_first, lane, first_word, first_lane));
    end
    expect_peak_drops(refused);
  endtask

  // Plant a burst of words with the given apex counts
  task automatic plant_burst(int counts[$]);
    burst_first = source.word + 4;
    foreach (counts[k])
      apex_word(burst_first + k, counts[k]);
  endtask

  task automatic test_peak_drops();
    int counts[$];
    quiet_start();
    source.noise = 8;
    marker_at[source.word + 2] = 1;
    core_words(20);
    settle_peaks();

    // Expect the first drop where the buffer reaches 1024 words, counting the
    // 12 slow words still in it, or where the head is full
    progress("two peak words a cycle for 560 cycles into a held, empty output");
    counts.delete();
    repeat (560)
      counts.push_back(2);
    drop_burst(counts, 0, 512, 1);

    progress("eight peak words a cycle for 560 cycles into a held, empty output");
    counts.delete();
    repeat (560)
      counts.push_back(8);
    drop_burst(counts, 0, 2, 9);

    progress("two peak words a cycle for 560 cycles once 18 words wait past the buffer");
    counts.delete();
    repeat (560)
      counts.push_back(2);
    drop_burst(counts, 1, 506, 1);

    progress("buffer filled inside a word of eight peak words");
    counts.delete();
    repeat (500)
      counts.push_back(2);
    repeat (4)
      counts.push_back(8);
    drop_burst(counts, 1, 501, 9);
  endtask

  // Send one burst into a held output, after 30 slow words when filled
  task automatic drop_burst(int counts[$], bit output_filled, int first_word, int first_lane);
    int slow[$];
    longint arrived;
    longint delivered_before;
    hold_for_burst(output_filled);
    delivered_before = peaks_seen;
    arrived = 0;
    if (output_filled) begin
      repeat (30) begin
        slow.push_back(1);
        slow.push_back(0);
        slow.push_back(0);
        slow.push_back(0);
      end
      plant_burst(slow);
      core_words(slow.size() + 100);
      arrived = 30;
    end
    plant_burst(counts);
    core_words(counts.size() + 30);
    foreach (counts[k])
      arrived += counts[k];
    release_burst(arrived, delivered_before, first_word, first_lane);
  endtask

  // Latency at the ports

  // Note the entry time of each word and of the peaks that it gives
  function automatic void note_entry();
    longint total;
    longint word;
    word = model.words - 1;
    entry_time[word % 64] = $realtime;
    if (word == trial_marker_word)
      trial_marker_time = $realtime;
    if (word == probe_word) begin
      probe_time = $realtime;
      probe_times.push_back($realtime);
      probe_counts.push_back(model.register_count[COUNT_SKIPPED]);
    end
    total = peaks_seen + model.peaks.size();
    if (timing_peaks && word >= 2)
      for (int k = model.peaks.size() - int'(total - noted_peaks); k < model.peaks.size(); k++)
        if (k >= 0)
          peak_entry[model.peaks[k]] = entry_time[(word - 2) % 64];
    noted_peaks = total;
  endfunction

  // Spectrum word of a packet from which the FIFO holds a word in hand: the
  // first k with k (Tl - Tc) > Tl, as the readout writes a word every core
  // cycle and the link takes one every link cycle
  function automatic int hand_word(real t);
    real core_cycle;
    real link_cycle;
    core_cycle = core_period_at(t);
    link_cycle = link_period_at(t);
    return int'($floor(link_cycle / (link_cycle - core_cycle))) + 1;
  endfunction

  // Time the words that the host takes
  always @(posedge link_clk) begin
    int gap;
    if (link_rst_n === 1'b1 && link_out_valid === 1'b1 && link_out_ready === 1'b1) begin
      if (timing_peaks && link_out_kind == 2'd0 && peak_entry.exists(link_out_data)) begin
        peak_latency.push_back($realtime - peak_entry[link_out_data]);
        peak_after.push_back(link_edges_between(core_edge_after(peak_entry[link_out_data], 24), $realtime));
        peak_entry.delete(link_out_data);
      end
      if (timing_packets && link_out_kind == 2'd3)
        status_gaps.push_back(link_edges_between(previous_take, $realtime));
      if (link_out_kind == 2'd1 && previous_take_kind != 2'd1) begin
        packet_first_time = $realtime;
        packet_hand_word = hand_word($realtime);
        spectrum_index = 0;
      end
      else if (link_out_kind == 2'd1)
        spectrum_index++;
      if (link_out_kind == 2'd3 && link_out_last === 1'b1)
        status_last_time = $realtime;

      // Allow one idle link cycle before one of the spectrum words ahead of
      // the hand word, where a late write pointer can leave the FIFO empty.
      if (timing_packets && link_out_kind == 2'd1 && previous_take_kind == 2'd1) begin
        gap = link_edges_between(previous_take, $realtime);
        if (spectrum_index < packet_hand_word && gap == 2) begin
          progress($sformatf("spectrum word %0d taken at the 2nd link edge after the word before, allowed before words 1 to %0d",
                             spectrum_index, packet_hand_word - 1));
          if (link_edges_between(packet_first_time, $realtime) > spectrum_index + 1)
            fail($sformatf("spectrum word %0d taken at link edge %0d after the first, over one idle link cycle",
                           spectrum_index, link_edges_between(packet_first_time, $realtime)));
        end
        else if (gap > spectrum_gap_worst)
          spectrum_gap_worst = gap;
      end
      previous_take = $realtime;
      previous_take_kind = link_out_kind;
    end
  end

  // Check that every figure lies in its window, and show where they fell
  function automatic void check_window(string what, real values[$], real low, real high, string unit);
    real least;
    real most;
    least = values.min()[0];
    most = values.max()[0];
    foreach (values[k])
      if (values[k] < low || values[k] > high)
        fail($sformatf("%s: %0.2f %s, outside %0.2f to %0.2f", what, values[k], unit, low, high));
    progress($sformatf("%s: %0d taken %0.2f to %0.2f %s, window %0.2f to %0.2f", what, values.size(), least, most, unit, low, high));
  endfunction

  task automatic test_latency();
    request_item items[$];
    real read_edges[$];
    real write_edges[$];
    real bad_edges[$];
    real early_edges[$];
    real late_edges[$];
    longint m;
    quiet_start();

    // Requests one at a time, at phases that drift between the clocks
    progress("register requests with the output free");
    for (int k = 0; k < 90; k++) begin
      case (k % 3)
        0: send_read('h06);
        1: send_write('h03, k % 32);
        default: send_raw(3, 0, 'h02);
      endcase
      items.push_back(request_queue[$]);
      wait_requests();
      repeat (random.range(0, 3))
        @(posedge link_clk);
    end

    // Responses come more than 2 Tc + 4 Tl and at most 4 Tc + 6 Tl after the
    // edge that takes the request, which is link edge 5 + floor(2 Tc / Tl)
    // to 6 + floor(4 Tc / Tl), 6 to 9 from 7.5 to 8.8 ns. Each response is
    // also counted in link edges from core edges 2 and 4 after that edge.
    foreach (items[k]) begin
      if (k % 3 == 2)
        bad_edges.push_back(link_edges_between(items[k].launch_time, items[k].answer_time));
      else begin
        if (k % 3 == 0)
          read_edges.push_back(link_edges_between(items[k].launch_time, items[k].answer_time));
        else
          write_edges.push_back(link_edges_between(items[k].launch_time, items[k].answer_time));
        early_edges.push_back(link_edges_between(core_edge_after(items[k].launch_time, 2), items[k].answer_time));
        late_edges.push_back(link_edges_between(core_edge_after(items[k].launch_time, 4), items[k].answer_time));
      end
    end
    check_window("reads answered, in link edges after the header", read_edges,
                 5 + $floor(2 * core_period / LINK_PERIOD), 6 + $floor(4 * core_period / LINK_PERIOD), "edges");
    check_window("writes answered, in link edges after the data word", write_edges,
                 5 + $floor(2 * core_period / LINK_PERIOD), 6 + $floor(4 * core_period / LINK_PERIOD), "edges");
    check_window("responses, in link edges after core edge 2 from the request (more than 2 Tc + 4 Tl)", early_edges, 5, 9, "edges");
    check_window("responses, in link edges after core edge 4 from the request (at most 4 Tc + 6 Tl)", late_edges, 1, 6, "edges");
    check_window("bad headers answered, in link edges after the header", bad_edges, 2, 2, "edges");

    // One apex every 40 words, at every lane
    progress("isolated apexes with the output free");
    m = source.word + 4;
    marker_at[m] = 1;
    wait_word(m + 4);
    peak_latency.delete();
    peak_after.delete();
    timing_peaks = 1;
    for (int k = 0; k < 64; k++)
      source.hg_override[(m + 10 + 40 * k) * LANES + (k * 5) % LANES] = 600;
    wait_word(m + 10 + 40 * 64 + 40);
    settle_peaks();
    timing_peaks = 0;
    if (peak_latency.size() != 64)
      fail($sformatf("%0d of 64 peak words timed", peak_latency.size()));
    if (peak_latency.size() > 0)
      progress($sformatf("peak words taken %0.2f to %0.2f ns after the apex word entered", peak_latency.min()[0], peak_latency.max()[0]));
    check_window("peak words, in link edges after core edge 24 from the apex word (more than 24 Tc + 4 Tl, at most 24 Tc + 6 Tl)", peak_after, 5, 6, "edges");

    progress("status packet after the spectrum words");
    write_register('h02, 1);
    write_register('h01, 1);
    commit_settings();
    wait_word(1110);
    status_gaps.delete();
    spectrum_gap_worst = 0.0;
    for (int k = 0; k < 2; k++) begin
      m = source.word + 4;
      marker_at[m] = 1;
      marker_at[m + 40] = 1;
      timing_packets = 1;
      wait_spectra(spectra_seen + 1);
      timing_packets = 0;
    end
    check_window("status words, in link edges after the word before", status_gaps, 1, 1, "edges");
    if (spectrum_gap_worst > 1)
      fail($sformatf("spectrum words taken up to %0.0f link edges apart with link_out_ready high", spectrum_gap_worst));
    write_register('h01, 0);
    commit_settings();
  endtask

  // First access after a reset

  localparam int RELEASE_CORE = 0;
  localparam int RELEASE_LINK = 1;
  localparam int RELEASE_BOTH = 2;
  localparam int RELEASE_CORE_FIRST = 3;
  localparam int RELEASE_LINK_FIRST = 4;

  localparam int FEATURE_MARKER = 0;
  localparam int FEATURE_APEX = 1;

  // Words for the first four core edges after a release. The first two are
  // driven in place of the waiting word, the last two become words 0 and 1.
  int planned_hg[4][LANES];
  int planned_lg[4][LANES];
  bit planned_marker[4];
  bit discard_planned = 0;

  bit access_watch = 0;
  real access_release;
  real first_ready_time;
  bit first_ready_offered;
  real first_request_time;
  logic [31:0] first_request_word;
  real first_valid_time;
  logic [63:0] first_valid_data;
  real first_output_ready_time;
  real first_taken_time;
  logic [63:0] first_taken_data;
  logic [1:0] first_taken_kind;
  int taken_kinds[4];
  bit collect_peaks = 0;
  longint unsigned access_peaks[$];

  always @(posedge core_rst_n)
    core_release_edge = core_edges;

  // Drive the planned words of the two edges after a core release
  task automatic drive_discarded();
    int index;
    if (!discard_planned)
      return;
    index = core_rst_n !== 1'b1 ? 0 : int'(core_edges - core_release_edge);
    if (index > 1)
      return;
    for (int k = 0; k < LANES; k++) begin
      adc_hg[12 * k +: 12] <= 12'(planned_hg[index][k]);
      adc_lg[12 * k +: 12] <= 12'(planned_lg[index][k]);
    end
    adc_marker <= planned_marker[index];
  endtask

  function automatic void clear_plan();
    foreach (planned_hg[w, k]) begin
      planned_hg[w][k] = 0;
      planned_lg[w][k] = 0;
    end
    foreach (planned_marker[w])
      planned_marker[w] = 0;
  endfunction

  function automatic void plant_first_words();
    discard_planned = 1;
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < LANES; k++) begin
        source.hg_override[w * LANES + k] = planned_hg[w + 2][k];
        source.lg_override[w * LANES + k] = planned_lg[w + 2][k];
      end
      if (planned_marker[w + 2])
        marker_at[w] = 1;
    end
  endfunction

  // Watch the request and output ports from the release on
  always @(posedge link_clk) begin
    if (access_watch && link_rst_n === 1'b1 && core_rst_n === 1'b1) begin
      if (first_ready_time < 0.0 && link_in_ready === 1'b1) begin
        first_ready_time = $realtime;
        first_ready_offered = link_in_valid === 1'b1;
      end
      if (first_request_time < 0.0 && link_in_valid === 1'b1 && link_in_ready === 1'b1) begin
        first_request_time = $realtime;
        first_request_word = link_in_data;
      end
    end
    if (access_watch && link_rst_n === 1'b1) begin
      if (first_valid_time < 0.0 && link_out_valid === 1'b1) begin
        first_valid_time = $realtime;
        first_valid_data = link_out_data;
      end
      if (first_output_ready_time < 0.0 && link_out_ready === 1'b1)
        first_output_ready_time = $realtime;
      if (link_out_valid === 1'b1 && link_out_ready === 1'b1) begin
        if (first_taken_time < 0.0) begin
          first_taken_time = $realtime;
          first_taken_data = link_out_data;
          first_taken_kind = link_out_kind;
        end
        taken_kinds[link_out_kind]++;
        if (collect_peaks && link_out_kind === 2'd0)
          access_peaks.push_back(link_out_data);
      end
    end
  end

  function automatic string release_name(int order);
    case (order)
      RELEASE_CORE: return "core reset alone";
      RELEASE_LINK: return "link reset alone";
      RELEASE_BOTH: return "both resets released together";
      RELEASE_CORE_FIRST: return "core released before the link";
      default: return "link released before the core";
    endcase
  endfunction

  function automatic int edges_after_release(real t);
    return link_edges_between(access_release, t);
  endfunction

  // Time at or after t in the first half of a core cycle, clear of every edge
  // A core release less than half a cycle ahead of an edge can be taken one
  // edge later, and the count of discarded words then grows by one.
  // Two core periods of 0.13 ns steps hold the first half of a core cycle.
  function automatic real early_in_core_cycle(real t);
    int bound;
    bound = int'($ceil(2.0 * core_period / 0.13));
    for (int k = 0; k < bound; k++) begin
      t = clear_of_edges(t);
      if (core_phase_at(t) * core_period_at(t) < core_period_at(t) / 2.0 - 0.2)
        return t;
      t = on_grid(t + 0.13);
    end
    fail($sformatf("bench: phase search early_in_core_cycle found no time in the first half of a core cycle within %0d steps", bound));
    return t;
  endfunction

  // Assert one or both resets for the minimum length and release them, the
  // second one stagger ns after the first. The first request is offered from
  // the first link edge out of reset, and link_out_ready is high from the
  // first release.
  task automatic access_reset(int order, real stagger, request_item first);
    real start;
    bit core;
    bit link;
    core = order != RELEASE_LINK;
    link = order != RELEASE_CORE;
    start = clear_of_edges($realtime + 0.3);
    #(start - $realtime);
    ready_mode = READY_LOW;
    if (core) begin
      core_rst_n = 0;
      core_reset_time = $realtime;
    end
    if (link) begin
      link_rst_n = 0;
      link_reset_time = $realtime;
    end
    ready_fault_seen = 0;
    if (core) begin
      core_reset_effects();
      random_inputs = 1;
      plant_first_words();
    end
    if (link) begin
      link_reset_effects();
      random_link_inputs = !core;
    end
    #(RESET_MIN_NS / 2.0);
    random_inputs = 0;
    random_link_inputs = 0;
    #(clear_of_edges(start + RESET_MIN_NS) - $realtime);

    // release
    request_queue.push_back(first);
    ready_mode = READY_ALWAYS;
    first_ready_time = -1.0;
    first_request_time = -1.0;
    first_valid_time = -1.0;
    first_output_ready_time = -1.0;
    first_taken_time = -1.0;
    foreach (taken_kinds[k])
      taken_kinds[k] = 0;
    access_watch = 1;
    if (core && order != RELEASE_LINK_FIRST)
      #(early_in_core_cycle($realtime) - $realtime);
    if (order == RELEASE_CORE_FIRST)
      core_rst_n = 1;
    if (order == RELEASE_LINK_FIRST)
      link_rst_n = 1;
    if (order == RELEASE_CORE_FIRST)
      #(clear_of_edges($realtime + stagger) - $realtime);
    if (order == RELEASE_LINK_FIRST)
      #(early_in_core_cycle($realtime + stagger) - $realtime);
    if (core)
      core_rst_n = 1;
    if (link)
      link_rst_n = 1;
    access_release = $realtime;
    progress($sformatf("%s, released after %0.2f ns", release_name(order), $realtime - start));
  endtask

  // The first request word is taken at the first edge with link_in_ready
  // high, and the first output word at its first valid edge with
  // link_out_ready high.
  function automatic void check_first_access(request_item first, string label);
    real expected;
    if (first_request_time < 0.0)
      fail($sformatf("%s: the first request word was never taken", label));
    else if (first_request_time != first_ready_time || !first_ready_offered || first_request_word !== first.header)
      fail($sformatf("%s: request word %h taken at link edge %0d after the release, link_in_ready first high at edge %0d with link_in_valid %0d, expected header %h there",
                     label, first_request_word, edges_after_release(first_request_time), edges_after_release(first_ready_time), first_ready_offered, first.header));
    else
      progress($sformatf("%s: header %h taken at link edge %0d after the release, the first with link_in_ready high",
                         label, first.header, edges_after_release(first_request_time)));
    expected = first_valid_time > first_output_ready_time ? first_valid_time : first_output_ready_time;
    if (first_taken_time < 0.0)
      fail($sformatf("%s: no output word after the release", label));
    else if (first_taken_time != expected || first_taken_data !== first_valid_data)
      fail($sformatf("%s: first output word %h taken at link edge %0d after the release, expected %h at edge %0d, its first valid edge with link_out_ready high",
                     label, first_taken_data, edges_after_release(first_taken_time), first_valid_data, edges_after_release(expected)));
    else
      progress($sformatf("%s: first output word %h of kind %0d taken at link edge %0d, its first valid edge with link_out_ready high",
                         label, first_taken_data, first_taken_kind, edges_after_release(first_taken_time)));
  endfunction

  // Release with a marker or an apex word at core edge 1, 2 or 3 after the
  // core release. Only the word at edge 3 is taken, as word 0. The apex word
  // acts on the baseline of extraction 0, whose 1024-sample pre-window reaches
  // back to word 0, and its full-scale lane 15 switches lanes 0 and 1 of the
  // next word to their low-gain samples.
  task automatic release_trial(int order, int feature, int edge_index, bit read_first);
    request_item first;
    longint marker_word;
    int baseline;
    int expected_number;
    int area;
    int noise_before;
    string feature_name;
    string label;
    feature_name = "apex word";
    if (feature == FEATURE_MARKER)
      feature_name = "marker";
    label = $sformatf("%s, %s at core edge %0d", release_name(order), feature_name, edge_index);
    noise_before = source.noise;
    source.noise = 0;
    source.clip_per_mille = 0;
    clear_plan();
    if (feature == FEATURE_MARKER)
      planned_marker[edge_index - 1] = 1;
    else begin
      for (int k = 1; k < 15; k += 2)
        planned_hg[edge_index - 1][k] = 2000;
      planned_hg[edge_index - 1][15] = 2047;
      planned_lg[edge_index][0] = 1000;
      planned_lg[edge_index][1] = 1000;
    end
    if (read_first)
      first = new_request(2, 'h00, 0, 0, 0);
    else
      first = new_request(1, 'h05, 10, 1, 0);
    access_reset(order, 10.0 * (edge_index + 1), first);
    if (read_first)
      send_write('h05, 10);
    send_write('h06, 100);
    send_write('h08, 1);
    wait_requests();
    discard_planned = 0;
    check_first_access(first, label);
    if (first_taken_kind !== 2'd2 || first_taken_data[55:48] !== first.tag[7:0])
      fail($sformatf("%s: first output word %h of kind %0d, expected the response to tag %0d", label, first_taken_data, first_taken_kind, first.tag));

    // one extraction whose pre-window reaches word 0, with two apexes
    marker_word = source.word + 2;
    if (marker_word > 60)
      fail($sformatf("bench: the marker at word %0d misses word 0 in its pre-window", marker_word));
    marker_at[marker_word] = 1;
    source.hg_override[(marker_word + 3) * LANES + 5] = 900;
    source.hg_override[(marker_word + 7) * LANES + 11] = 900;
    access_peaks.delete();
    collect_peaks = 1;
    wait_word(marker_word + 40);
    settle_peaks();
    collect_peaks = 0;
    read_counters();

    // Word 0 gives B = (6 * 2000 + 2 * 1000) / 1024 = 13, a discarded word nothing.
    baseline = feature == FEATURE_APEX && edge_index == 3 ? 13 : 0;
    expected_number = feature == FEATURE_MARKER && edge_index == 3 ? 1 : 0;
    if (access_peaks.size() != 2)
      fail($sformatf("%s: %0d peak words, expected 2", label, access_peaks.size()));
    foreach (access_peaks[k]) begin
      area = int'(signed'(access_peaks[k][35:16]));
      if (access_peaks[k][15:0] != expected_number || area != 900 - 7 * baseline)
        fail($sformatf("%s: peak word %h of extraction %0d with area %0d, expected extraction %0d and area %0d (baseline %0d)",
                       label, access_peaks[k], access_peaks[k][15:0], area, expected_number, 900 - 7 * baseline, baseline));
    end
    if (access_peaks.size() == 2)
      progress($sformatf("%s: peak words of extraction %0d with area %0d, baseline %0d", label, access_peaks[0][15:0],
                         int'(signed'(access_peaks[0][35:16])), baseline));
    access_watch = 0;
    source.noise = noise_before;
  endtask

  // Reset the link as a run of apexes, one a word, reaches the output gate,
  // with nothing waiting past it. Every peak word lost is then discarded and
  // counted, and the rest leave in order from the restart.
  task automatic link_release_trial(bit read_first);
    request_item first;
    longint first_apex;
    longint lost_before;
    longint lost;
    string label;
    label = "link reset alone in peak traffic, write first";
    if (read_first)
      label = "link reset alone in peak traffic, read first";
    source.clip_per_mille = 0;
    write_register('h06, 100);
    commit_settings();
    first_apex = source.word + 8;
    marker_at[first_apex - 4] = 1;
    for (int k = 0; k < 60; k++)
      source.hg_override[(first_apex + k) * LANES + 8] = 900;

    // The first peak word reaches the gate 24 core edges after its word,
    // at least two edges after the core has seen the link go down.
    wait_word(first_apex + 19);
    peak_loss_mode = LOSS_LINK;
    lost_before = peaks_lost;
    if (read_first)
      first = new_request(2, 'h06, 0, 0, 0);
    else
      first = new_request(1, 'h06, 100, 1, 0);
    access_reset(RELEASE_LINK, 0.0, first);
    wait_requests();
    wait_word(first_apex + 80);
    settle_peaks();
    lost = peaks_lost - lost_before;
    check_first_access(first, label);
    if (first_taken_kind !== 2'd0)
      fail($sformatf("%s: first output word %h of kind %0d, expected a peak word", label, first_taken_data, first_taken_kind));
    if (lost == 0 || lost >= 60)
      fail($sformatf("bench: %0d of 60 peak words lost in the link reset", lost));
    else
      progress($sformatf("%s: %0d of 60 peak words discarded, the rest taken in order", label, lost));
    access_watch = 0;
    expect_out_drops(lost);
  endtask

  // Reset the core while a spectrum word is held on link_out and the FIFO is
  // full. That word is taken first, then the seven closing status words, and
  // nothing of the FIFO.
  task automatic held_packet_core_reset();
    request_item first;
    placement item;
    longint start;
    logic [63:0] held_data;
    string label;
    label = "core reset alone, spectrum word held";
    write_register('h06, 100);
    write_register('h02, 1);
    write_register('h01, 1);
    commit_settings();
    wait_word(1110);

    // An apex every other sample from word 20 puts one in every bin pair of
    // spectrum words 160 to 520, so the held word is not zero.
    start = source.word + 4;
    marker_at[start] = 1;
    marker_at[start + 100] = 1;
    wait_word(start + 18);
    item = new_placement(PLACE_GAPS);
    item.gap_min = 2;
    item.gap_max = 2;
    item.length = 48 * LANES;
    place_now(item);
    while (!(packet_open && packet_word > 200))
      @(posedge link_clk);
    ready_mode = READY_LOW;
    repeat (40)
      @(posedge link_clk);
    place_now(new_placement(PLACE_NONE));
    held_data = link_out_data;
    if (link_out_valid !== 1'b1 || link_out_kind !== 2'd1)
      fail("bench: no spectrum word held on link_out before the core reset");
    clear_plan();
    first = new_request(2, 'h00, 0, 0, 0);
    access_reset(RELEASE_CORE, 0.0, first);
    wait_requests();
    core_words(100);
    discard_planned = 0;
    check_first_access(first, label);
    if (first_taken_kind !== 2'd1 || first_taken_data !== held_data)
      fail($sformatf("%s: first output word %h of kind %0d, expected the held spectrum word %h", label, first_taken_data, first_taken_kind, held_data));
    if (taken_kinds[1] != 1 || taken_kinds[3] != STATUS_WORDS || taken_kinds[0] != 0)
      fail($sformatf("%s: %0d spectrum, %0d status and %0d peak words after the release, expected 1, %0d and 0",
                     label, taken_kinds[1], taken_kinds[3], taken_kinds[0], STATUS_WORDS));
    else
      progress($sformatf("%s: the held word, then %0d closing status words", label, STATUS_WORDS));
    access_watch = 0;
  endtask

  task automatic test_reset_access();
    int orders[4] = '{RELEASE_CORE, RELEASE_BOTH, RELEASE_CORE_FIRST, RELEASE_LINK_FIRST};
    progress("first access after each reset, link_out_ready high from the release");
    ready_mode = READY_ALWAYS;
    marker_period = 0;
    place_now(new_placement(PLACE_NONE));
    settle_peaks();
    link_release_trial(1);
    link_release_trial(0);
    held_packet_core_reset();
    foreach (orders[k])
      for (int trial = 0; trial < 6; trial++)
        release_trial(orders[k], trial < 3 ? FEATURE_MARKER : FEATURE_APEX, trial % 3 + 1, (k + trial) % 2 == 0);
  endtask

  // Readout start with the output held

  localparam int HELD_RELEASE = 0;
  localparam int HELD_FIXED = 1;
  localparam int HELD_RANDOM = 2;
  localparam bit [9:0] HELD_SEQUENCE = 10'b1001101011;

  int held_pattern;
  real held_ready_from;
  bench_random held_random;
  bit held_watch = 0;
  real held_window_start;
  real held_expected;
  real held_expected_late;
  real held_taken;
  int held_words;
  int held_late_bubbles;
  int held_bubbles;
  int held_ready_edges;
  int held_hand_word;

  // Value of link_out_ready for the next link edge
  function automatic bit held_ready();
    case (held_pattern)
      HELD_FIXED: return HELD_SEQUENCE[link_edges % 10];
      HELD_RANDOM: return held_random.range(0, 99) < 50;
      default: return link_edge_after($realtime) > held_ready_from + 0.0005;
    endcase
  endfunction

  // Time the first spectrum word, then look for an edge with link_out_ready
  // high that takes no word before the packet ends
  always @(posedge link_clk)
    if (held_watch && link_rst_n === 1'b1) begin
      if (held_taken < 0.0) begin
        held_hand_word = hand_word($realtime);
        if (held_expected < 0.0 && $realtime > held_window_start + 0.0005 && link_out_ready === 1'b1)
          held_expected = $realtime;
        if (held_expected_late < 0.0 && $realtime > link_edge_after(held_window_start) + 0.0005 && link_out_ready === 1'b1)
          held_expected_late = $realtime;
        if (link_out_valid === 1'b1 && link_out_ready === 1'b1) begin
          held_taken = $realtime;
          if (link_out_kind !== 2'd1)
            fail($sformatf("word %h of kind %0d taken ahead of the first spectrum word", link_out_data, link_out_kind));
        end
      end
      else if (link_out_ready === 1'b1) begin
        held_ready_edges++;
        if (link_out_valid !== 1'b1) begin
          if (LATE_SYNC && held_words < held_hand_word - 1 && held_late_bubbles == 0)
            held_late_bubbles++;
          else
            held_bubbles++;
        end
        else begin
          held_words++;
          if (link_out_kind === 2'd3 && link_out_last === 1'b1)
            held_watch = 0;
        end
      end
    end

  // End one accumulation with the output held from before its end word, and
  // time its first spectrum word. A release is counted in link edges from the
  // word's own edge, the one that takes it when link_out_ready is high.
  task automatic readout_held_trial(int pattern, int release_edges, int bank);
    longint first;
    longint last;
    int cycles;
    real end_edge;
    real start_edge;
    real predicted;
    string label;
    placement item;
    while (readout_pending || packet_open)
      @(posedge core_clk);
    send_write('h01, 1);
    send_write('h02, 1);
    send_write('h08, 1);
    wait_requests();
    case (pattern)
      HELD_FIXED: label = "link_out_ready in a fixed pattern";
      HELD_RANDOM: label = "link_out_ready random, half high";
      default: begin
        if (release_edges == 0)
          label = "link_out_ready raised at the word's own edge";
        else
          label = $sformatf("link_out_ready raised at edge %0d from the word's own edge", release_edges);
      end
    endcase
    if (bank >= 0)
      label = $sformatf("%s, bank %0d filled", label, bank);

    item = new_placement(PLACE_GAPS);
    item.gap_min = 20;
    item.gap_max = 60;
    place_now(item);
    first = source.word + 4;
    last = first + 100;
    marker_at[first] = 1;
    marker_at[last] = 1;
    wait_word(last - 20);
    if (bank >= 0) begin
      place_now(new_placement(PLACE_NONE));
      bank_words(last - 14, 14, first, 0, bank);
    end

    // hold the output from before the end word
    held_pattern = pattern;
    held_ready_from = 1.0e12;
    held_window_start = 1.0e12;
    held_expected = -1.0;
    held_expected_late = -1.0;
    held_taken = -1.0;
    held_words = 0;
    held_late_bubbles = 0;
    held_bubbles = 0;
    held_ready_edges = 0;
    ready_mode = READY_PATTERN;
    held_watch = 1;
    word_edge(last, end_edge);
    wait_word(last + 3);
    place_now(new_placement(PLACE_NONE));
    cycles = 27 + model.end_backlog;
    if (cycles < 32)
      cycles = 32;
    predicted = core_edge_after(end_edge, cycles);
    held_window_start = link_edge_after(predicted, 4);
    held_ready_from = link_edge_after(predicted, 4 + release_edges);
    word_edge(last + cycles, start_edge);
    if (start_edge < predicted - 0.01 || start_edge > predicted + 0.01)
      fail($sformatf("bench: core edge R + %0d at %0.3f ns, predicted at %0.3f ns", cycles, start_edge, predicted));
    wait_spectra(spectra_seen + 1);
    ready_mode = READY_ALWAYS;
    if (held_watch) begin
      fail("bench: the spectrum packet was not seen whole");
      held_watch = 0;
      return;
    end

    // taken at the first edge with link_out_ready high after the 4th link
    // edge from R + N, or after the 5th when the write pointer resolves late
    if (LATE_SYNC && held_taken >= 0.0 && held_taken != held_expected && held_taken == held_expected_late)
      progress($sformatf("%s, backlog %0d: first spectrum word taken %0.2f ns after the end word, one link cycle late",
                         label, model.end_backlog, held_taken - end_edge));
    else if (held_taken < 0.0 || held_taken != held_expected)
      fail($sformatf("%s, backlog %0d: first spectrum word taken %0.2f ns after the end word, expected %0.2f ns, the first edge with link_out_ready high after link edge 4 from core edge R + %0d (%0.2f ns)",
                     label, model.end_backlog, held_taken - end_edge, held_expected - end_edge, cycles, held_window_start - end_edge));
    else
      progress($sformatf("%s, backlog %0d: first spectrum word taken %0.2f ns after the end word, %0d core cycles plus %0.2f ns",
                         label, model.end_backlog, held_taken - end_edge, cycles, held_taken - start_edge));
    if (held_bubbles != 0)
      fail($sformatf("%s: %0d of %0d edges with link_out_ready high took no word inside the packet", label, held_bubbles, held_ready_edges));
  endtask

  task automatic test_readout_held();
    int releases[7] = '{-4, -1, 0, 1, 2, 20, 300};
    progress("first spectrum word after the end of an accumulation, link_out_ready held or toggling");
    quiet_start();
    held_random = new(seed + 2000);
    write_register('h06, 100);
    commit_settings();
    wait_word(1110);
    foreach (releases[k])
      readout_held_trial(HELD_RELEASE, releases[k], k == 4 ? 3 : -1);
    readout_held_trial(HELD_FIXED, 0, -1);
    readout_held_trial(HELD_RANDOM, 0, 5);
    write_register('h01, 0);
    commit_settings();
  endtask

  // Watchdog

  initial begin
    real limit_us;
    limit_us = 5000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog expired after %0.0f us in test %s", limit_us, test_name);
    $finish;
  end

  // Main sequence

  // Split a comma-separated list of tests
  function automatic void test_names(string list, ref string names[$]);
    int start;
    start = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list.getc(k) == ",") begin
        if (k > start)
          names.push_back(list.substr(start, k - 1));
        start = k + 1;
      end
  endfunction

  initial begin
    string names[$];
    scan_en = 0;
    test_mode = 0;
    scan_core_in = 0;
    scan_link_in = 0;
    adc_hg = 0;
    adc_lg = 0;
    adc_marker = 0;
    link_in_valid = 0;
    link_in_data = 0;
    link_out_ready = 0;
    core_rst_n = 1;
    link_rst_n = 1;
    seed = 1;
    verbose = $test$plusargs("verbose");
    dump_words = $test$plusargs("dump_words");
    error_limit = 20;
    readout_margin = 32;
    void'($value$plusargs("readout_margin=%d", readout_margin));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random = new(seed + 1000);
    source = new(seed);
    model = new();
    model.slots = SLOTS;
    model.queue_depth = QUEUE_DEPTH;
    model.retire_before_insert = RETIRE_BEFORE_INSERT;
    last_marker_word = -1000;
    ready_rise_wait = -1;
    $display("[0 ns] %s: seed %0d, core period %0.3f ns, link period %0.3f ns, %0d slots, queue depth %0d", test_name, seed, core_period, LINK_PERIOD, SLOTS, QUEUE_DEPTH);

    power_up();
`ifdef EP_LATE_SYNC
    // A design read without EP_LATE_SYNC, such as a mutant's netlist, has no
    // model. Its runs then equal the plain bench's, so end here.
    if (!sync_late_pkg::configured) begin
      progress("no late-resolution model in the design, the plain bench's runs cover this one");
      $display("BENCH PASS");
      $finish;
    end
`endif

    // Ask a phase search for a phase that cannot occur, a core edge more
    // than a core period ahead or a seventeenth bin of sixteen, and end the
    // run with the search's own failure.
    if ($value$plusargs("phase_trial=%d", phase_trial)) begin
      progress($sformatf("phase search trial %0d, for a phase that cannot occur", phase_trial));
      if (phase_trial == 2)
        seek_release_phase("trial", 16, RESET_MIN_NS);
      else
        wait_for_phase("trial", 1.0, 1.5 * core_period);
      if (errors == 0)
        $display("BENCH FAIL phase search trial %0d found a phase that cannot occur", phase_trial);
      $finish;
    end

    test_names(test_name, names);
    foreach (names[k])
    case (names[k])
      "workload": test_workload();
      "peaks": test_peaks();
      "spectrum": begin test_spectrum(); test_readout_start(); end
      "fraction": test_fraction();
      "registers": test_registers();
      "settings": test_settings();
      "banks": test_banks();
      "resets": begin test_resets(); test_link_resets(); end
      "reset_sweep": test_reset_sweep();
      "edges": test_edges();
      "saturation": test_saturation();
      "commit": test_commit();
      "peak_drops": test_peak_drops();
      "latency": test_latency();
      "markers": test_markers();
      "reset_access": test_reset_access();
      "readout_held": test_readout_held();
      default: fail($sformatf("unknown test %s", names[k]));
    endcase
    finish_test();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
