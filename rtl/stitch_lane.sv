// Gain stitching for one lane
module stitch_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] high_gain,
  input  logic [11:0] low_gain,
  input  logic [11:0] gain,
  input  logic        full_scale_near,
  input  logic        full_scale_ahead,
  output logic [15:0] sample
);

  logic [11:0]        low_gain_held;
  logic [11:0]        high_gain_held;
  logic               near_held;
  logic signed [23:0] product;
  logic signed [23:0] round_bias;
  logic signed [23:0] scaled;

  // Register the delayed low-gain sample beside the lane, so that the delay
  // line's wires and the multiply fall in different cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_gain_held <= '0;
      high_gain_held <= '0;
      near_held <= 1'b0;
    end else begin
      low_gain_held <= low_gain;
      high_gain_held <= high_gain;
      near_held <= full_scale_near;
    end
  end

  // multiply by the gain
  assign product = $signed(low_gain_held) * $signed({1'b0, gain});

  // Bias by 127 instead of 128 for a negative low-gain sample, so ties round
  // away from zero. A zero gain gives zero either way.
  assign round_bias = low_gain_held[11] ? 24'sd127 : 24'sd128;
  assign scaled = product + round_bias;

  // Select the scaled low-gain sample near a full-scale code. It stays within
  // +-32,760, so its saturation to 16 bits is a plain truncation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (near_held || full_scale_ahead) begin
      sample <= 16'(scaled >>> 8);
    end else begin
      sample <= {{4{high_gain_held[11]}}, high_gain_held};
    end
  end

endmodule
