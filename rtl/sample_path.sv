// Sample path from the pins to detection
module sample_path (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_mode,
  input  logic [191:0]                               adc_hg,
  input  logic [191:0]                               adc_lg,
  input  logic                                       adc_marker,
  input  ep_pkg::ext_settings_t                      settings,
  input  ep_pkg::acc_settings_t                      acc_settings,
  output ep_pkg::word_tag_t                          det_tag,
  output ep_pkg::acc_settings_t                      det_settings,
  output ep_pkg::lane_apex_t [ep_pkg::LANES-1:0]     det_apex
);

  localparam int LANES = ep_pkg::LANES;
  localparam int GROUPS = ep_pkg::LANE_GROUPS;
  localparam int LAST_STAGE = 10;

  logic [LANES-1:0][11:0]   high_gain;
  logic [LANES-1:0][11:0]   low_gain;
  logic [LANES-1:0][11:0]   low_gain_delayed;
  logic [LANES-1:0]         full_scale;
  logic [1:0]               full_scale_previous;
  logic [LANES+3:0]         near_line;
  logic [LANES+3:0]         ahead_line;
  logic [LANES-1:0]         full_scale_near;
  logic [LANES-1:0]         full_scale_ahead;
  logic                     capture_marker;
  logic [4:0]               capture_stamp;
  ep_pkg::ext_settings_t    word_settings;
  ep_pkg::acc_settings_t    word_acc_settings;
  logic [GROUPS-1:0][4:0]   group_delay;
  logic [LANES-1:0][11:0]   lane_gain;
  logic [LANES-1:0][15:0]   stitched;
  logic [LANES-1:0][15:0]   lane_baseline;
  logic [LANES-1:0][15:0]   lane_threshold;
  logic [LANES-1:0][15:0]   corrected;
  logic [LANES-1:0]         above;
  logic [LANES-1:0][15:0]   held;
  logic [2:0][15:0]         wrap_ahead;
  logic [2:0][15:0]         wrap_behind;
  logic [LANES+5:0][15:0]   value_line;
  logic [LAST_STAGE:2]      marker_stage;
  logic [LAST_STAGE:2][4:0] stamp_stage;
  logic [3:2][3:0]          prewindow_stage;
  logic [3:2][15:0]         threshold_stage;
  ep_pkg::acc_settings_t [LAST_STAGE:2] acc_stage;

  // capture
  adc_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .adc_hg(adc_hg),
    .adc_lg(adc_lg),
    .adc_marker(adc_marker),
    .settings(settings),
    .acc_settings(acc_settings),
    .high_gain(high_gain),
    .low_gain(low_gain),
    .full_scale(full_scale),
    .full_scale_previous(full_scale_previous),
    .marker(capture_marker),
    .stamp(capture_stamp),
    .word_settings(word_settings),
    .word_acc_settings(word_acc_settings),
    .group_delay(group_delay),
    .lane_gain(lane_gain)
  );

  // stitch
  lg_delay u_lg_delay (
    .clk(clk),
    .rst_n(rst_n),
    .low_gain(low_gain),
    .delay(group_delay),
    .delayed(low_gain_delayed)
  );

  // Line entry i is the full-scale flag of sample i - 2 of the word. The
  // flags of the next word arrive one cycle later, in the second stitch stage.
  assign near_line = {2'b00, full_scale, full_scale_previous};
  assign ahead_line = {full_scale[1:0], {(LANES+2){1'b0}}};

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      full_scale_near[k] = |near_line[k +: 5];
      full_scale_ahead[k] = |ahead_line[k +: 5];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_stitch
    stitch_lane u_stitch (
      .clk(clk),
      .rst_n(rst_n),
      .high_gain(high_gain[k]),
      .low_gain(low_gain_delayed[k]),
      .gain(lane_gain[k]),
      .full_scale_near(full_scale_near[k]),
      .full_scale_ahead(full_scale_ahead[k]),
      .sample(stitched[k])
    );
  end

  // carry the word tag along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_stage <= '0;
      stamp_stage <= '0;
      prewindow_stage <= '0;
      threshold_stage <= '0;
      acc_stage <= '0;
    end else begin
      marker_stage <= {marker_stage[LAST_STAGE-1:2], capture_marker};
      stamp_stage <= {stamp_stage[LAST_STAGE-1:2], capture_stamp};
      prewindow_stage <= {prewindow_stage[2], word_settings.prewindow};
      threshold_stage <= {threshold_stage[2], word_settings.threshold};
      acc_stage <= {acc_stage[LAST_STAGE-1:2], word_acc_settings};
    end
  end

  // baseline
  baseline u_baseline (
    .clk(clk),
    .rst_n(rst_n),
    .samples(stitched),
    .marker(marker_stage[3]),
    .prewindow(prewindow_stage[3]),
    .threshold(threshold_stage[3]),
    .lane_baseline(lane_baseline),
    .lane_threshold(lane_threshold)
  );

  // correct
  for (genvar k = 0; k < LANES; k++) begin : g_correct
    lane_correct u_correct (
      .clk(clk),
      .rst_n(rst_n),
      .sample(stitched[k]),
      .baseline(lane_baseline[k]),
      .threshold(lane_threshold[k]),
      .corrected(corrected[k]),
      .above(above[k])
    );
  end

  // Register the wrap-around neighbours at the far end of the lane row. Lanes
  // 13 to 15 get lanes 0 to 2 of the next word, and lanes 0 to 2 get lanes 13
  // to 15 of the previous word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_ahead <= '0;
      wrap_behind <= '0;
    end else begin
      wrap_ahead <= corrected[2:0];
      wrap_behind <= held[LANES-1:LANES-3];
    end
  end

  // Line entry i is sample i - 3 of the word.
  assign value_line = {wrap_ahead, held, wrap_behind};

  // detect
  for (genvar k = 0; k < LANES; k++) begin : g_detect
    apex_detect u_detect (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .corrected(corrected[k]),
      .above(above[k]),
      .neighbours({value_line[k+6 -: 3], value_line[k+2 -: 3]}),
      .held(held[k]),
      .result(det_apex[k])
    );
  end

  // number the words of each extraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_tag <= '0;
      det_settings <= '0;
    end else begin
      det_tag.marker <= marker_stage[LAST_STAGE];
      det_settings <= acc_stage[LAST_STAGE];
      det_tag.stamp <= stamp_stage[LAST_STAGE];
      if (marker_stage[LAST_STAGE]) begin
        det_tag.in_extraction <= 1'b1;
        det_tag.extraction <= det_tag.in_extraction ? det_tag.extraction + 16'd1 : 16'd0;
        det_tag.word_index <= '0;
        det_tag.index_overrun <= 1'b0;
      end else if (det_tag.in_extraction) begin
        if (det_tag.word_index == 16'hffff) begin
          det_tag.index_overrun <= 1'b1;
        end else begin
          det_tag.word_index <= det_tag.word_index + 16'd1;
        end
      end
    end
  end

endmodule
