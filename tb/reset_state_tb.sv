// Four-state reset testbench
`timescale 1ns/1ps

module reset_state_tb;

  localparam realtime LINK_HALF = 5.0ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam int RUN_CYCLES = 3000;
  localparam int MARKER_SPACING = 64;

  logic         core_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic [191:0] adc_hg = '0;
  logic [191:0] adc_lg = '0;
  logic         adc_marker = 1'b0;
  logic [31:0]  link_in_data = '0;
  logic         link_in_valid = 1'b0;
  wire          link_in_ready;
  wire  [63:0]  link_out_data;
  wire  [1:0]   link_out_kind;
  wire          link_out_last;
  wire          link_out_valid;
  logic         link_out_ready = 1'b1;
  wire  [31:0]  scan_core_out;
  wire  [1:0]   scan_link_out;

  logic checking = 1'b0;
  logic running = 1'b1;
  int   unknown_controls = 0;
  int   unknown_data = 0;
  int   words [4];

  event_processor dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_hg(adc_hg),
    .adc_lg(adc_lg),
    .adc_marker(adc_marker),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_in_data(link_in_data),
    .link_in_valid(link_in_valid),
    .link_in_ready(link_in_ready),
    .link_out_data(link_out_data),
    .link_out_kind(link_out_kind),
    .link_out_last(link_out_last),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_core_in(32'd0),
    .scan_core_out(scan_core_out),
    .scan_link_in(2'd0),
    .scan_link_out(scan_link_out)
  );

  // Run both clocks, out of phase
  initial begin
    realtime core_period;
    core_period = 8.771ns;
    void'($value$plusargs("period_ns=%f", core_period));
    $display("reset state: core period %0.3f ns, link period %0.3f ns", core_period, 2 * LINK_HALF);
    forever #(core_period / 2.0) core_clk = running ? !core_clk : core_clk;
  end

  initial begin
    #1.3ns;
    forever #(LINK_HALF) link_clk = running ? !link_clk : link_clk;
  end

  // Feed random samples with a marker every 64 words
  always @(negedge core_clk) begin
    static int word = 0;
    for (int lane = 0; lane < 16; lane++) begin
      adc_hg[12*lane +: 12] = 12'($urandom_range(0, 600));
      adc_lg[12*lane +: 12] = 12'($urandom_range(0, 150));
    end
    adc_marker = (word % MARKER_SPACING) == 0;
    word++;
  end

  // Check the outputs between rising edges of the link clock
  always @(negedge link_clk) begin
    if (checking) begin
      if ($isunknown({link_in_ready, link_out_valid, link_out_last, link_out_kind})) begin
        if (unknown_controls < 5) begin
          $display("reset state: %t unknown control output: ready %b valid %b last %b kind %b",
                   $realtime, link_in_ready, link_out_valid, link_out_last, link_out_kind);
        end
        unknown_controls++;
      end
      if (link_out_valid === 1'b1 && $isunknown(link_out_data)) begin
        if (unknown_data < 5) begin
          $display("reset state: %t unknown data in a valid word of kind %b: %h",
                   $realtime, link_out_kind, link_out_data);
        end
        unknown_data++;
      end

      // Count the word that the next rising edge takes
      link_out_ready = 1'($urandom_range(0, 3) != 0);
      if (link_out_valid === 1'b1 && link_out_ready && !$isunknown(link_out_kind)) begin
        words[link_out_kind]++;
        if (link_out_kind == 2'd2) begin
          $display("reset state: response %h", link_out_data);
        end
      end
    end
  end

  // Send one request word once ready takes it
  task automatic send(input logic [31:0] word);
    @(negedge link_clk);
    link_in_data = word;
    link_in_valid = 1'b1;
    do begin
      @(posedge link_clk);
    end while (link_in_ready !== 1'b1);
    @(negedge link_clk);
    link_in_valid = 1'b0;
    link_in_data = '0;
  endtask

  initial begin
    // Hold both resets from the unknown start for their minimum length
    #(RESET_LENGTH);
    checking = 1'b1;
    $display("reset state: both resets held for %0t, checking the outputs from now", RESET_LENGTH);

    // Release both resets
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    $display("reset state: both resets released at %0t", $realtime);

    // Read the identifier, lower and commit the threshold so peaks are found, read it back
    send({4'd2, 4'd0, 8'h01, 16'h0000});
    send({4'd1, 4'd0, 8'h02, 16'h0006});
    send(32'd300);
    send({4'd1, 4'd0, 8'h03, 16'h0008});
    send(32'd1);
    send({4'd2, 4'd0, 8'h04, 16'h0006});
    send({4'd2, 4'd0, 8'h05, 16'h0007});
    $display("reset state: five requests sent by %0t", $realtime);

    // Run on, with the bank clear and a stream of peaks
    repeat (RUN_CYCLES) @(posedge core_clk);
    running = 1'b0;
    checking = 1'b0;

    $display("reset state: words seen: %0d peak, %0d spectrum, %0d response, %0d status",
             words[0], words[1], words[2], words[3]);
    if (unknown_controls != 0 || unknown_data != 0) begin
      $error("reset state: FAIL, %0d checks with an unknown control output, %0d valid words with unknown data",
             unknown_controls, unknown_data);
    end else if (words[0] == 0 || words[2] != 5) begin
      $error("reset state: FAIL, the run sent too few words to judge (peaks %0d, responses %0d of 5)",
             words[0], words[2]);
    end else begin
      $display("reset state: PASS, no output unknown after reset");
    end
    $finish;
  end

endmodule
