// Apex detection for one lane
module apex_detect (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [15:0]           corrected,
  input  logic                  above,
  input  logic [5:0][15:0]      neighbours,
  output logic [15:0]           held,
  output ep_pkg::lane_apex_t    result
);

  logic [15:0]                     delayed;
  logic                            above_delayed;
  logic                            above_held;
  logic signed [15:0]              left;
  logic signed [15:0]              centre;
  logic signed [15:0]              right;
  logic                            apex;
  logic signed [24:0]              numerator;
  logic signed [17:0]              denominator;
  logic signed [24:0]              sign_test;
  logic                            fraction_negative;
  logic                            payload_clk;
  logic                            apex_flag;
  logic [ep_pkg::WINDOW-1:0][15:0] window_held;
  logic signed [24:0]              numerator_held;
  logic signed [17:0]              denominator_held;
  logic                            negative_held;

  // wait one word for the next word's neighbours
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
      above_delayed <= 1'b0;
      held <= '0;
      above_held <= 1'b0;
    end else begin
      delayed <= corrected;
      above_delayed <= above;
      held <= delayed;
      above_held <= above_delayed;
    end
  end

  // Neighbours 0 to 2 are c[n-3] to c[n-1], and 3 to 5 are c[n+1] to c[n+3].
  assign left = neighbours[2];
  assign centre = held;
  assign right = neighbours[3];

  // test for an apex
  assign apex = above_held && (centre > left) && (centre > right);

  // form the interpolation terms
  assign numerator = (25'(right) - 25'(left)) <<< 7;
  assign denominator = (18'(centre) <<< 1) - 18'(left) - 18'(right);

  // The fraction truncates to a negative value exactly when
  // 128 (c[n-1] - c[n+1]) >= 2c[n] - c[n-1] - c[n+1], that is when
  // 129 c[n-1] - 127 c[n+1] - 2 c[n] is not negative.
  assign sign_test = (25'(left) <<< 7) + 25'(left)
                   - (25'(right) <<< 7) + 25'(right)
                   - (25'(centre) <<< 1);
  assign fraction_negative = (right < left) && (sign_test >= 0);

  // register the apex flag on every word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apex_flag <= 1'b0;
    end else begin
      apex_flag <= apex;
    end
  end

  // Clock the window and terms only for an apex. They keep the last apex's
  // values otherwise, which downstream ignores.
  clock_gate u_payload_gate (
    .clk(clk),
    .enable(apex),
    .test_enable(test_mode),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_held <= '0;
      numerator_held <= '0;
      denominator_held <= '0;
      negative_held <= 1'b0;
    end else begin
      window_held <= {neighbours[5:3], held, neighbours[2:0]};
      numerator_held <= numerator;
      denominator_held <= denominator;
      negative_held <= fraction_negative;
    end
  end

  // pack the lane result
  assign result.apex = apex_flag;
  assign result.window = window_held;
  assign result.numerator = numerator_held;
  assign result.denominator = denominator_held;
  assign result.fraction_negative = negative_held;

endmodule
