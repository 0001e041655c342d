// Baseline correction for one lane
module lane_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample,
  input  logic [15:0] baseline,
  input  logic [15:0] threshold,
  output logic [15:0] corrected,
  output logic        above
);

  localparam int WAIT = 4;

  logic [WAIT-1:0][15:0] waiting;
  logic signed [16:0]    difference;
  logic signed [15:0]    value;
  logic signed [17:0]    margin;
  logic                  exceeds;

  // wait for the baseline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= {waiting[WAIT-2:0], sample};
    end
  end

  // subtract and saturate
  assign difference = $signed(waiting[WAIT-1]) - $signed(baseline);

  always_comb begin
    if (difference[16] != difference[15]) begin
      value = difference[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      value = difference[15:0];
    end
  end

  // Test the threshold beside the saturation, not after it. With the waiting
  // sample w, baseline b and threshold T, the margin w - b - T - 1 is not
  // negative exactly when w - b > T. A positive overflow saturates to 0x7fff,
  // which is not above T = 0x7fff, and a negative one to 0x8000, which the
  // margin already rejects.
  assign margin = 18'($signed(waiting[WAIT-1])) - 18'($signed(baseline)) - 18'($signed(threshold)) - 18'sd1;
  assign exceeds = (margin >= 18'sd0) && (threshold != 16'h7fff);

  // register the corrected sample and its threshold test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
      above <= 1'b0;
    end else begin
      corrected <= value;
      above <= exceeds;
    end
  end

endmodule
