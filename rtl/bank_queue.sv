// Bank event queue
module bank_queue
  import ep_pkg::*;
#(
  parameter int SLOTS = 8,
  parameter int BANK = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [SLOTS-1:0]         slot_valid,
  input  logic [SLOTS-1:0][2:0]    slot_bank,
  input  bin_event_t [SLOTS-1:0]   bin_event,
  input  logic                     retire_ready,
  output logic                     head_valid,
  output logic [9:0]               head_address,
  output logic signed [19:0]       head_area,
  output logic                     empty,
  output logic [3:0]               overflow
);

  localparam int DEPTH = 16;
  localparam int COLUMNS = (SLOTS <= 2) ? 2 : ((SLOTS <= 4) ? 4 : 8);
  localparam int ROWS = DEPTH / COLUMNS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int ROW_BITS = $clog2(ROWS);

  typedef struct packed {
    logic [9:0]         address;
    logic signed [19:0] area;
  } entry_t;

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic                    retire;
  logic [POINTER_BITS:0]   room;
  logic [SLOTS-1:0]        match;
  logic [3:0]              rank [SLOTS];
  logic [3:0]              arrivals;
  logic [3:0]              accepted;
  logic [COLUMN_BITS-1:0]  column_offset [COLUMNS];
  logic [COLUMNS-1:0]      column_write;
  entry_t                  column_entry [COLUMNS];
  logic [ROW_BITS-1:0]     column_row [COLUMNS];
  entry_t                  storage [ROWS][COLUMNS];
  entry_t                  head_entry;

  // Check parameters
  if (SLOTS < 1 || SLOTS > 8) begin : g_slots_check
    $error("bank_queue supports 1 to 8 slots");
  end

  // Retire one event a cycle
  assign head_valid = (count != '0);
  assign empty = (count == '0);
  assign retire = head_valid && retire_ready;
  assign room = (POINTER_BITS + 1)'(DEPTH) - count + (POINTER_BITS + 1)'(retire);

  // Decode own events from the slots
  // The match is registered here on the edge that loads the pair's channel
  // copy of the events, so the queue control starts from a register beside
  // it rather than from the bank bits on the channel nets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        match[s] <= slot_valid[s] && (slot_bank[s] == 3'(BANK));
      end
    end
  end

  // Rank own events in slot order
  always_comb begin
    arrivals = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rank[s] = arrivals;
      arrivals = arrivals + 4'(match[s]);
    end
  end

  // Take the oldest arrivals that fit
  assign accepted = ((POINTER_BITS + 1)'(arrivals) < room) ? arrivals : 4'(room);

  // Route each rank to its column
  // Consecutive queue positions lie in different columns, so the ranks of
  // one cycle never share a column. The data select ignores the room to
  // keep it off the path through the count.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_offset[c] = COLUMN_BITS'(COLUMN_BITS'(c) - COLUMN_BITS'(tail));
      column_write[c] = (4'(column_offset[c]) < accepted);
      column_row[c] = ROW_BITS'((tail + POINTER_BITS'(column_offset[c])) >> COLUMN_BITS);
      column_entry[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        column_entry[c] = column_entry[c]
                        | ({$bits(entry_t){match[s] && (rank[s] == 4'(column_offset[c]))}}
                           & {bin_event[s].address, bin_event[s].area});
      end
    end
  end

  // Store entries behind one clock gate each
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic   entry_clock;
      entry_t entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (column_write[c] && (column_row[c] == ROW_BITS'(r))),
        .test_enable (test_mode),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= column_entry[c];
      end

      assign storage[r][c] = entry;
    end
  end

  // Present the head
  assign head_entry = storage[head[POINTER_BITS-1:COLUMN_BITS]][head[COLUMN_BITS-1:0]];
  assign head_address = head_entry.address;
  assign head_area = head_entry.area;

  // Update pointers and count refusals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      overflow <= '0;
    end else begin
      head <= head + POINTER_BITS'(retire);
      tail <= tail + POINTER_BITS'(accepted);
      count <= count + (POINTER_BITS + 1)'(accepted) - (POINTER_BITS + 1)'(retire);
      overflow <= arrivals - accepted;
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // Check event age at the write port
  logic [4:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 5'd1;
    end
  end

  // Count the age at the edge that writes the entry
  for (genvar s = 0; s < SLOTS; s++) begin : g_age
    assert property (@(posedge clk) disable iff (!rst_n) match[s] |-> 5'(cycle + 5'd1 - bin_event[s].stamp) <= 5'd22)
      else $error("bank %0d slot %0d: event is %0d cycles old", BANK, s, $sampled(5'(cycle + 5'd1 - bin_event[s].stamp)));
  end

  // Check the own match against the channel copy
  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assert property (@(posedge clk) disable iff (!rst_n) match[s] == (bin_event[s].valid && (bin_event[s].bank == 3'(BANK))))
      else $error("bank %0d slot %0d: match %0b disagrees with the channel event", BANK, s, $sampled(match[s]));
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
