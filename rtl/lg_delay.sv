// Low-gain delay line
module lg_delay (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [ep_pkg::LANES-1:0][11:0]      low_gain,
  input  logic [ep_pkg::LANE_GROUPS-1:0][4:0] delay,
  output logic [ep_pkg::LANES-1:0][11:0]      delayed
);

  localparam int LANES = ep_pkg::LANES;
  localparam int GROUPS = ep_pkg::LANE_GROUPS;
  localparam int GROUP_LANES = LANES / GROUPS;

  logic [LANES-1:0][11:0] previous;
  logic [LANES-1:1][11:0] older;
  logic [3*LANES-2:0][11:0] window;

  // keep the two previous words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      older <= '0;
    end else begin
      previous <= low_gain;
      older <= previous[LANES-1:1];
    end
  end

  // Window entry j holds sample 16t - 31 + j of word t, so lane k takes entry
  // k + 31 - D. Lane 0 of the oldest word is never reached.
  assign window = {low_gain, previous, older};

  // Give each lane group a shifter of its own, driven by its own copy of D.
  // A group's shifter reaches only the entries that its four lanes can take.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = GROUP_LANES * g;

    logic [4:0] shift;
    logic [GROUP_LANES+14:0][11:0] by16;
    logic [GROUP_LANES+6:0][11:0] by8;
    logic [GROUP_LANES+2:0][11:0] by4;
    logic [GROUP_LANES:0][11:0] by2;
    logic [GROUP_LANES-1:0][11:0] by1;

    assign shift = ~delay[g];

    // shift by 16, 8, 4, 2 and 1
    always_comb begin
      for (int j = 0; j < GROUP_LANES + 15; j++) begin
        by16[j] = shift[4] ? window[FIRST+j+16] : window[FIRST+j];
      end
      for (int j = 0; j < GROUP_LANES + 7; j++) begin
        by8[j] = shift[3] ? by16[j+8] : by16[j];
      end
      for (int j = 0; j < GROUP_LANES + 3; j++) begin
        by4[j] = shift[2] ? by8[j+4] : by8[j];
      end
      for (int j = 0; j < GROUP_LANES + 1; j++) begin
        by2[j] = shift[1] ? by4[j+2] : by4[j];
      end
      for (int j = 0; j < GROUP_LANES; j++) begin
        by1[j] = shift[0] ? by2[j+1] : by2[j];
      end
    end

    assign delayed[FIRST +: GROUP_LANES] = by1;
  end

endmodule
