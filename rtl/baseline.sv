// Extraction baseline
module baseline (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [ep_pkg::LANES-1:0][15:0]  samples,
  input  logic                            marker,
  input  logic [3:0]                      prewindow,
  input  logic [15:0]                     threshold,
  output logic [ep_pkg::LANES-1:0][15:0]  lane_baseline,
  output logic [ep_pkg::LANES-1:0][15:0]  lane_threshold
);

  localparam int LANES = ep_pkg::LANES;
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = LANES / GROUPS;
  localparam int DEPTH = 64;
  localparam int SUMS = 5;

  logic [GROUPS-1:0][17:0] group_sum;
  logic [19:0]             word_sum;
  logic [DEPTH-1:0][19:0]  history;
  logic [SUMS-1:0][25:0]   running;
  logic [1:0]              marker_delay;
  logic [1:0][3:0]         prewindow_delay;
  logic [1:0][15:0]        threshold_delay;
  logic [25:0]             selected;
  logic [15:0]             quotient;
  logic                    remainder;
  logic [15:0]             mean;
  logic [15:0]             centre_baseline;
  logic [15:0]             centre_threshold;
  logic [GROUPS-1:0][15:0] group_baseline;
  logic [GROUPS-1:0][15:0] group_threshold;

  // add four lanes per group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= 18'($signed(samples[GROUP_LANES*g]))
                      + 18'($signed(samples[GROUP_LANES*g+1]))
                      + 18'($signed(samples[GROUP_LANES*g+2]))
                      + 18'($signed(samples[GROUP_LANES*g+3]));
      end
    end
  end

  // add the groups at the centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum <= '0;
    end else begin
      word_sum <= 20'($signed(group_sum[0]))
                + 20'($signed(group_sum[1]))
                + 20'($signed(group_sum[2]))
                + 20'($signed(group_sum[3]));
    end
  end

  // Keep the last 64 word sums and the sums over the last 4, 8, 16, 32 and
  // 64 words. History entry i is the sum of the word i + 1 words before the
  // one in word_sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      running <= '0;
    end else begin
      history <= {history[DEPTH-2:0], word_sum};
      for (int i = 0; i < SUMS; i++) begin
        running[i] <= running[i] + 26'($signed(word_sum)) - 26'($signed(history[(4 << i) - 1]));
      end
    end
  end

  // Delay the marker by two cycles, so it meets the running sums that end
  // on the word before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_delay <= '0;
      prewindow_delay <= '0;
      threshold_delay <= '0;
    end else begin
      marker_delay <= {marker_delay[0], marker};
      prewindow_delay <= {prewindow_delay[0], prewindow};
      threshold_delay <= {threshold_delay[0], threshold};
    end
  end

  // divide by the pre-window length
  always_comb begin
    case (prewindow_delay[1])
      4'd6: begin
        selected = running[0];
        quotient = selected[21:6];
        remainder = |selected[5:0];
      end
      4'd7: begin
        selected = running[1];
        quotient = selected[22:7];
        remainder = |selected[6:0];
      end
      4'd8: begin
        selected = running[2];
        quotient = selected[23:8];
        remainder = |selected[7:0];
      end
      4'd9: begin
        selected = running[3];
        quotient = selected[24:9];
        remainder = |selected[8:0];
      end
      default: begin
        selected = running[4];
        quotient = selected[25:10];
        remainder = |selected[9:0];
      end
    endcase
  end

  // Round a negative quotient up when bits were shifted out, so the mean is
  // truncated toward zero.
  assign mean = quotient + {15'd0, selected[25] && remainder};

  // take the baseline and threshold at each marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_baseline <= '0;
      centre_threshold <= 16'h7fff;
    end else if (marker_delay[1]) begin
      centre_baseline <= mean;
      centre_threshold <= threshold_delay[1];
    end
  end

  // broadcast to the lane groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_baseline <= '0;
      group_threshold <= {GROUPS{16'h7fff}};
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_baseline[g] <= centre_baseline;
        group_threshold[g] <= centre_threshold;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_baseline[k] = group_baseline[k / GROUP_LANES];
      lane_threshold[k] = group_threshold[k / GROUP_LANES];
    end
  end

endmodule
