// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 96;
  localparam int MAX_LENGTH = CHAIN_LENGTH.max()[0];
  localparam int SHIFT_CYCLES = MAX_LENGTH + PATTERN_BITS;

  logic         core_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         link_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [31:0]  scan_core_in = '0;
  logic [1:0]   scan_link_in = '0;
  wire  [31:0]  scan_core_out;
  wire  [1:0]   scan_link_out;
  wire          link_in_ready;
  wire  [63:0]  link_out_data;
  wire  [1:0]   link_out_kind;
  wire          link_out_last;
  wire          link_out_valid;

  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;
  logic [CHAIN_COUNT-1:0] pattern [SHIFT_CYCLES];
  int errors [CHAIN_COUNT];
  int early [CHAIN_COUNT];

  event_processor dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_hg(192'd0),
    .adc_lg(192'd0),
    .adc_marker(1'b0),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_in_data(32'd0),
    .link_in_valid(1'b0),
    .link_in_ready(link_in_ready),
    .link_out_data(link_out_data),
    .link_out_kind(link_out_kind),
    .link_out_last(link_out_last),
    .link_out_valid(link_out_valid),
    .link_out_ready(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_core_in(scan_core_in),
    .scan_core_out(scan_core_out),
    .scan_link_in(scan_link_in),
    .scan_link_out(scan_link_out)
  );

  assign scan_out = {scan_link_out, scan_core_out};

  initial begin
    int seed;
    int total_errors;
    int failing_chains;
    real core_period;

    // Draw one random bit stream a chain
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        pattern[cycle][chain] = 1'($urandom());
      end
    end
    $display("scan shift: %0d chains of %0d to %0d flops, %0d shift cycles, seed %0d",
             CHAIN_COUNT, CHAIN_LENGTH.min()[0], MAX_LENGTH, SHIFT_CYCLES, seed);

    // The functional core period sets nothing in shift, which runs both
    // clocks at the shift mode's 40 ns at every speed grade.
    core_period = 8.771;
    void'($value$plusargs("period_ns=%f", core_period));
    $display("scan shift: core period %0.3f ns in functional mode, shift at 40 ns", core_period);

    // Shift at 40 ns on both clocks
    // Data changes 10 ns ahead of the rising edge, and the outputs are read
    // 10 ns after the falling edge, so the zero-delay cells see no race.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      {scan_link_in, scan_core_in} = scan_in;
      #10;
      core_clk = 1'b1;
      link_clk = 1'b1;
      #20;
      core_clk = 1'b0;
      link_clk = 1'b0;
      #10;

      // Compare each output with the bit shifted in its chain length ago
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int sent;
        sent = cycle - CHAIN_LENGTH[chain] + 1;
        if (sent < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (sent < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[sent][chain] ^ CHAIN_INVERTED[chain])) begin
            if (errors[chain] < 3) begin
              $display("scan shift: chain %0d cycle %0d: out %b, expected bit %0d = %b",
                       chain, cycle, scan_out[chain], sent, pattern[sent][chain] ^ CHAIN_INVERTED[chain]);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 200 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, SHIFT_CYCLES);
      end
    end

    // Report every chain
    total_errors = 0;
    failing_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (errors[chain] != 0 || early[chain] != 0) begin
        $display("scan shift: chain %0d (%0d flops) failed, %0d wrong bits, %0d known bits before the first arrived",
                 chain, CHAIN_LENGTH[chain], errors[chain], early[chain]);
        failing_chains++;
      end
      total_errors += errors[chain] + early[chain];
    end
    if (total_errors == 0) begin
      $display("scan shift: PASS, %0d chains each delivered %0d bits after exactly their length",
               CHAIN_COUNT, PATTERN_BITS);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains wrong", failing_chains, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
