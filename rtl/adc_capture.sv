// ADC input registers
module adc_capture (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [191:0]                         adc_hg,
  input  logic [191:0]                         adc_lg,
  input  logic                                 adc_marker,
  input  ep_pkg::ext_settings_t                settings,
  input  ep_pkg::acc_settings_t                acc_settings,
  output logic [ep_pkg::LANES-1:0][11:0]       high_gain,
  output logic [ep_pkg::LANES-1:0][11:0]       low_gain,
  output logic [ep_pkg::LANES-1:0]             full_scale,
  output logic [1:0]                           full_scale_previous,
  output logic                                 marker,
  output logic [4:0]                           stamp,
  output ep_pkg::ext_settings_t                word_settings,
  output ep_pkg::acc_settings_t                word_acc_settings,
  output logic [ep_pkg::LANE_GROUPS-1:0][4:0]  group_delay,
  output logic [ep_pkg::LANES-1:0][11:0]       lane_gain
);

  localparam int LANES = ep_pkg::LANES;
  localparam int GROUPS = ep_pkg::LANE_GROUPS;

  localparam ep_pkg::ext_settings_t RESET_SETTINGS = '{
    delay: 5'd0,
    gain: 12'h100,
    prewindow: 4'd6,
    threshold: 16'h7fff
  };

  localparam ep_pkg::acc_settings_t RESET_ACC_SETTINGS = '{
    spectrum: 1'b0,
    width_log2: 3'd0,
    extractions: 16'd1
  };

  logic [4:0] cycle_count;

  // count cycles for the age stamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 5'd1;
    end
  end

  // register samples and full-scale flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_gain <= '0;
      low_gain <= '0;
      full_scale <= '0;
      full_scale_previous <= '0;
    end else begin
      for (int k = 0; k < ep_pkg::LANES; k++) begin
        high_gain[k] <= adc_hg[12*k +: 12];
        low_gain[k] <= adc_lg[12*k +: 12];
        full_scale[k] <= (adc_hg[12*k +: 12] == 12'h7ff) || (adc_hg[12*k +: 12] == 12'h800);
      end
      full_scale_previous <= full_scale[ep_pkg::LANES-1:ep_pkg::LANES-2];
    end
  end

  // Latch both groups of settings with each marker, so that one commit
  // reaches an extraction and its accumulation together. Until the first
  // marker after reset the register reset values apply.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 1'b0;
      stamp <= '0;
      word_settings <= RESET_SETTINGS;
      word_acc_settings <= RESET_ACC_SETTINGS;
    end else begin
      marker <= adc_marker;
      stamp <= cycle_count;
      if (adc_marker) begin
        word_settings <= settings;
        word_acc_settings <= acc_settings;
      end
    end
  end

  // Keep a copy of the delay for each lane group's shifter, written with
  // word_settings, so that no select crosses the lane row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_delay <= {GROUPS{RESET_SETTINGS.delay}};
    end else if (adc_marker) begin
      group_delay <= {GROUPS{settings.delay}};
    end
  end

  // The multiply runs a cycle after the delay line, so each lane takes the
  // gain of word_settings a cycle late. Each lane has a copy of its own, since
  // a copy shared by four lanes put its fan-out on the multiply's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_gain <= {LANES{RESET_SETTINGS.gain}};
    end else begin
      lane_gain <= {LANES{word_settings.gain}};
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // Check the copies against word_settings
  logic [11:0] gain_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_previous <= RESET_SETTINGS.gain;
    end else begin
      gain_previous <= word_settings.gain;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_delay_copy
    assert property (@(posedge clk) disable iff (!rst_n) group_delay[g] == word_settings.delay)
      else $error("lane group %0d: delay copy %0d, word_settings %0d", g, $sampled(group_delay[g]), $sampled(word_settings.delay));
  end

  for (genvar k = 0; k < LANES; k++) begin : g_gain_copy
    assert property (@(posedge clk) disable iff (!rst_n) lane_gain[k] == gain_previous)
      else $error("lane %0d: gain copy 0x%03h, word_settings a cycle earlier 0x%03h", k, $sampled(lane_gain[k]), $sampled(gain_previous));
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
