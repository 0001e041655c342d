// Peak-list head at a given SLOTS: one burst of three apexes a word for ten
// words, 30 peak words in 10 cycles, inside the 2n + 14 bound of the
// interface's "Peak-list mode". Every peak word must reach link_out in apex
// order and PEAK_DROPS must read 0.
module peak_head_burst_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int SLOTS = 3;
  parameter real CORE_PERIOD = 8.0;
  localparam real LINK_PERIOD = 10.0;

  localparam int LANES = 16;
  localparam int BURST_FIRST = 20;
  localparam int BURST_WORDS = 10;
  localparam int WORDS = 240;
  localparam int APEX_LANES[3] = '{0, 2, 4};
  localparam int EXPECTED = BURST_WORDS * 3;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic [191:0]  adc_hg = '0;
  logic [191:0]  adc_lg = '0;
  logic          adc_marker = 1'b0;
  logic          link_clk = 1'b0;
  logic          link_rst_n = 1'b0;
  logic [31:0]   link_in_data = '0;
  logic          link_in_valid = 1'b0;
  logic          link_in_ready;
  logic [63:0]   link_out_data;
  logic [1:0]    link_out_kind;
  logic          link_out_last;
  logic          link_out_valid;
  logic          link_out_ready = 1'b1;
  logic [31:0]   scan_core_out;
  logic [1:0]    scan_link_out;

  event_processor #(.SLOTS(SLOTS)) dut (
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_core_in   (32'd0),
    .scan_core_out  (scan_core_out),
    .scan_link_in   (2'd0),
    .scan_link_out  (scan_link_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #3.7;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  int errors = 0;
  longint unsigned peaks[$];
  longint unsigned responses[$];

  // take every output word
  always @(posedge link_clk) begin
    if (link_out_valid && link_out_ready) begin
      if (link_out_kind == 2'd0)
        peaks.push_back(link_out_data);
      else if (link_out_kind == 2'd2)
        responses.push_back(link_out_data);
      else begin
        errors++;
        $display("peak head: kind %0d word in peak-list mode", link_out_kind);
      end
    end
  end

  // one request, answered before the next
  task automatic request(input int opcode, input int address, input int value, output longint unsigned response);
    int count;
    count = responses.size();
    @(negedge link_clk);
    link_in_data = {4'(opcode), 4'd0, 8'(address), 16'(address)};
    link_in_valid = 1'b1;
    do @(posedge link_clk); while (!link_in_ready);
    if (opcode == 1) begin
      @(negedge link_clk);
      link_in_data = 32'(value);
      do @(posedge link_clk); while (!link_in_ready);
    end
    @(negedge link_clk);
    link_in_valid = 1'b0;
    while (responses.size() == count)
      @(posedge link_clk);
    response = responses[count];
    if (response[63:56] != 8'd0) begin
      errors++;
      $display("peak head: address 0x%02h answered with status %0d", address, response[63:56]);
    end
  endtask

  // sample words, one per core cycle, the marker on word 0
  int word = -1;
  bit run_samples = 1'b0;

  always @(negedge core_clk) begin
    adc_hg = '0;
    adc_lg = '0;
    adc_marker = 1'b0;
    if (run_samples) begin
      word++;
      adc_marker = word == 0;
      if (word >= BURST_FIRST && word < BURST_FIRST + BURST_WORDS)
        foreach (APEX_LANES[a])
          adc_hg[12 * APEX_LANES[a] +: 12] = 12'sd100;
    end
  end

  function automatic longint unsigned peak_word(int burst_word, int lane);
    longint unsigned index;
    int area;
    index = longint'(16 * (BURST_FIRST + burst_word) + lane);
    area = lane == 2 ? 300 : 200;
    return {28'(256 * index), 20'(area), 16'd0};
  endfunction

  initial begin
    longint unsigned response;
    #50;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    request(1, 'h01, 0, response);
    request(1, 'h02, 1, response);
    request(1, 'h03, 0, response);
    request(1, 'h04, 'h100, response);
    request(1, 'h05, 6, response);
    request(1, 'h06, 0, response);
    request(1, 'h08, 1, response);
    @(posedge core_clk);
    run_samples = 1'b1;
    wait (word == WORDS);
    run_samples = 1'b0;
    repeat (50) @(posedge link_clk);
    request(2, 'h19, 0, response);

    $display("peak head: SLOTS %0d, %0d peak words of %0d, PEAK_DROPS %0d", SLOTS, peaks.size(), EXPECTED, response[31:0]);
    if (response[31:0] != 0) begin
      errors++;
      $display("peak head: PEAK_DROPS %0d, expected 0", response[31:0]);
    end
    if (peaks.size() != EXPECTED) begin
      errors++;
      $display("peak head: %0d peak words, expected %0d", peaks.size(), EXPECTED);
    end
    for (int n = 0; n < EXPECTED && n < peaks.size(); n++) begin
      if (peaks[n] != peak_word(n / 3, APEX_LANES[n % 3])) begin
        errors++;
        $display("peak head: peak word %0d is 0x%016h, expected 0x%016h", n, peaks[n], peak_word(n / 3, APEX_LANES[n % 3]));
      end
    end
    if (errors == 0)
      $display("peak head: PASS");
    else
      $display("peak head: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("peak head: FAIL, no result by 200 us");
    $finish;
  end

endmodule
