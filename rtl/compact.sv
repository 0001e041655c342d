// Apex compaction tree
module compact
  import ep_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  word_tag_t               det_tag,
  input  lane_apex_t [LANES-1:0]  det_apex,
  input  word_decision_t          decision,
  output slot_event_t [SLOTS-1:0] slot_event,
  output word_tag_t               slot_tag,
  output logic [3:0]              dropped
);

  localparam int QUADS = LANES / 4;

  typedef struct packed {
    logic [3:0]              lane;
    logic [WINDOW-1:0][15:0] window;
    logic signed [24:0]      numerator;
    logic [17:0]             denominator;
    logic                    fraction_negative;
  } entry_t;

  // pick the apex of each lane pair
  entry_t [LANES-1:0] lane_entry;
  logic [LANES/2-1:0] pair_valid;
  entry_t [LANES/2-1:0] pair_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane].lane = 4'(lane);
      lane_entry[lane].window = det_apex[lane].window;
      lane_entry[lane].numerator = det_apex[lane].numerator;
      lane_entry[lane].denominator = det_apex[lane].denominator;
      lane_entry[lane].fraction_negative = det_apex[lane].fraction_negative;
    end

    for (int pair = 0; pair < LANES / 2; pair++) begin
      pair_valid[pair] = det_apex[2 * pair].apex | det_apex[2 * pair + 1].apex;
      if (det_apex[2 * pair].apex) begin
        pair_entry[pair] = lane_entry[2 * pair];
      end else begin
        pair_entry[pair] = lane_entry[2 * pair + 1];
      end
    end
  end

  // merge pairs into quads
  logic [QUADS-1:0][1:0] quad_valid;
  entry_t [QUADS-1:0][1:0] quad_entry;
  logic [QUADS-1:0][1:0] quad_valid_q;
  entry_t [QUADS-1:0][1:0] quad_entry_q;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      quad_entry[quad][1] = pair_entry[2 * quad + 1];
      if (pair_valid[2 * quad]) begin
        quad_valid[quad] = {pair_valid[2 * quad + 1], 1'b1};
        quad_entry[quad][0] = pair_entry[2 * quad];
      end else begin
        quad_valid[quad] = {1'b0, pair_valid[2 * quad + 1]};
        quad_entry[quad][0] = pair_entry[2 * quad + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid_q <= '0;
    end else begin
      quad_valid_q <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    quad_entry_q <= quad_entry;
  end

  // merge quads into halves
  logic [1:0][3:0] half_valid;
  entry_t [1:0][3:0] half_entry;
  logic [1:0][3:0] half_valid_q;
  entry_t [1:0][3:0] half_entry_q;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [1:0] west_valid;
      logic [1:0] east_valid;
      west_valid = quad_valid_q[2 * half];
      east_valid = quad_valid_q[2 * half + 1];
      for (int place = 0; place < 4; place++) begin
        half_valid[half][place] = 1'b0;
        half_entry[half][place] = quad_entry_q[2 * half + 1][place % 2];
        for (int taken = 0; taken <= 2; taken++) begin
          if (int'(west_valid[0]) + int'(west_valid[1]) == taken) begin
            if (place < taken) begin
              half_valid[half][place] = west_valid[place % 2];
              half_entry[half][place] = quad_entry_q[2 * half][place % 2];
            end else if (place - taken < 2) begin
              half_valid[half][place] = east_valid[(place - taken) % 2];
              half_entry[half][place] = quad_entry_q[2 * half + 1][(place - taken) % 2];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid_q <= '0;
    end else begin
      half_valid_q <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_entry_q <= half_entry;
  end

  // merge halves into slots
  logic [2:0] west_count;
  logic [SLOTS-1:0] slot_valid;
  entry_t [SLOTS-1:0] slot_entry;
  logic [SLOTS-1:0] slot_valid_q;
  entry_t [SLOTS-1:0] slot_entry_q;

  always_comb begin
    west_count = 3'(half_valid_q[0][0]) + 3'(half_valid_q[0][1]) + 3'(half_valid_q[0][2]) + 3'(half_valid_q[0][3]);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[slot] = 1'b0;
      slot_entry[slot] = half_entry_q[1][slot % 4];
      for (int taken = 0; taken <= 4; taken++) begin
        if (int'(west_count) == taken) begin
          if (slot < taken) begin
            slot_valid[slot] = half_valid_q[0][slot % 4];
            slot_entry[slot] = half_entry_q[0][slot % 4];
          end else if (slot - taken < 4) begin
            slot_valid[slot] = half_valid_q[1][(slot - taken) % 4];
            slot_entry[slot] = half_entry_q[1][(slot - taken) % 4];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_entry_q <= slot_entry;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_event[slot].valid = slot_valid_q[slot];
      slot_event[slot].lane = slot_entry_q[slot].lane;
      slot_event[slot].window = slot_entry_q[slot].window;
      slot_event[slot].numerator = slot_entry_q[slot].numerator;
      slot_event[slot].denominator = slot_entry_q[slot].denominator;
      slot_event[slot].fraction_negative = slot_entry_q[slot].fraction_negative;
    end
  end

  // count apexes beyond the last slot
  logic [3:0] overflow_q;

  generate
    if (SLOTS >= 8) begin : g_no_overflow
      assign overflow_q = 4'd0;
    end else begin : g_overflow
      logic [3:0] apex_total;
      assign apex_total = 4'(west_count) + 4'(half_valid_q[1][0]) + 4'(half_valid_q[1][1]) + 4'(half_valid_q[1][2]) + 4'(half_valid_q[1][3]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          overflow_q <= 4'd0;
        end else if (apex_total > 4'(SLOTS)) begin
          overflow_q <= apex_total - 4'(SLOTS);
        end else begin
          overflow_q <= 4'd0;
        end
      end
    end
  endgenerate

  // delay the tag with the tree
  word_tag_t quad_tag;
  word_tag_t half_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_tag <= '0;
      half_tag <= '0;
      slot_tag <= '0;
    end else begin
      quad_tag <= det_tag;
      half_tag <= quad_tag;
      slot_tag <= half_tag;
    end
  end

  // precompute the upper range test for every bin width
  logic [7:0] in_range_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_range_q <= '0;
    end else begin
      for (int width = 0; width < 8; width++) begin
        in_range_q[width] <= (32'(half_tag.word_index) >> (9 + width)) == 0;
      end
    end
  end

  // Lane 0 always gets a slot, so the lower range edge at i = 0 never applies to a lost apex.
  always_comb begin
    dropped = 4'd0;
    if (decision.peak || (decision.spectrum && in_range_q[decision.width_log2])) begin
      dropped = overflow_q;
    end
  end

endmodule
