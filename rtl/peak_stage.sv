// Peak-list buffer
module peak_stage
  import ep_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  peak_event_t [SLOTS-1:0]  peak_event,
  output out_word_t                out_word,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [3:0]               peak_drop
);

  localparam int COLUMN_BITS = $clog2(SLOTS);
  localparam int COLUMNS = 1 << COLUMN_BITS;
  // The head holds 16 words at every SLOTS, and twice the columns if more
  localparam int HEAD_BITS = (COLUMN_BITS + 1 > 4) ? COLUMN_BITS + 1 : 4;
  localparam int HEAD = 1 << HEAD_BITS;
  localparam int ENTRY_BITS = HEAD_BITS - 1;
  localparam int QUEUE = 4;
  localparam int CAPACITY = 1024;

  // format the incoming words
  logic [SLOTS-1:0] incoming;
  logic [COLUMNS-1:0][63:0] incoming_word;

  always_comb begin
    incoming_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      incoming[slot] = peak_event[slot].valid;
      incoming_word[slot] = {peak_event[slot].position, peak_event[slot].area, peak_event[slot].extraction};
    end
  end

  // buffer state
  logic [HEAD_BITS-1:0] head_write_pointer;
  logic [HEAD_BITS-1:0] head_read_pointer;
  logic [HEAD_BITS:0]   head_count;
  logic [HEAD-1:0][63:0] head_word;
  logic [10:0] body_write_pointer;
  logic [10:0] body_read_pointer;
  logic        read_valid_1;
  logic        read_macro_1;
  logic        read_valid_2;
  logic        read_macro_2;
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic [QUEUE-1:0][63:0] queue_word;
  logic [10:0] total_count;

  // move up to two head words into the body, one into each macro
  logic [1:0]  drain;
  logic [10:0] body_count;
  logic        read_wanted;
  logic        issue;
  logic [1:0]  sram_write;

  assign drain = (head_count >= (HEAD_BITS + 1)'(2)) ? 2'd2 : 2'(head_count != '0);
  assign body_count = body_write_pointer - body_read_pointer;

  // Hold a body read that needs a macro being written. Writes come first, so
  // that a burst of two words a cycle fills the body and not the head.
  assign read_wanted = (body_count != 11'd0) && (32'(queue_count) + 32'(read_valid_1) + 32'(read_valid_2) < QUEUE);
  assign issue = read_wanted && !sram_write[body_read_pointer[0]];

  // accept words while the head and the whole buffer have room
  logic [SLOTS-1:0] accept;
  logic [3:0]       accepted;
  logic [3:0]       refused;
  logic             pop;
  int               head_free;
  int               total_free;

  assign pop = out_valid & out_ready;
  assign head_free = HEAD - int'(head_count) + int'(drain);
  assign total_free = CAPACITY - int'(total_count);

  always_comb begin
    accepted = 4'd0;
    refused = 4'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      accept[slot] = incoming[slot] && slot < head_free && slot < total_free;
      accepted = accepted + 4'(accept[slot]);
      refused = refused + 4'(incoming[slot] && !accept[slot]);
    end
  end

  // rotate the words to the head columns
  logic [COLUMN_BITS:0][COLUMNS-1:0][63:0] rotate_level;

  assign rotate_level[0] = incoming_word;

  for (genvar level = 0; level < COLUMN_BITS; level++) begin : g_rotate
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int SOURCE = (column - (1 << level) + COLUMNS) % COLUMNS;
      assign rotate_level[level + 1][column] = head_write_pointer[level] ? rotate_level[level][SOURCE] : rotate_level[level][column];
    end
  end

  // write the head entries on their own gated clocks
  logic [HEAD-1:0] head_write;
  logic [HEAD-1:0] head_clk;

  always_comb begin
    for (int entry = 0; entry < HEAD; entry++) begin
      head_write[entry] = HEAD_BITS'(entry - int'(head_write_pointer)) < HEAD_BITS'(accepted);
    end
  end

  for (genvar entry = 0; entry < HEAD; entry++) begin : u_head
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (head_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (head_clk[entry])
    );

    logic [63:0] word;

    always_ff @(posedge head_clk[entry]) begin
      word <= rotate_level[COLUMN_BITS][entry % COLUMNS];
    end

    assign head_word[entry] = word;
  end

  // Drive the two macros, entry e in macro e[0] at address e[9:1]. The head
  // read pointer equals the low bits of the body write pointer, so even head
  // entries always go to macro 0 and odd ones to macro 1.
  logic [HEAD_BITS-1:0]          head_read_next;
  logic [1:0][ENTRY_BITS-1:0]    sram_write_entry;
  logic [1:0]                    sram_read;
  logic [1:0][8:0]               sram_write_address;
  logic [1:0][8:0]               sram_address;
  logic [1:0][63:0]              sram_read_data;
  logic [1:0][63:0]              sram_write_data;

  assign head_read_next = head_read_pointer + HEAD_BITS'(drain);

  // Select each macro's word with its own entry register, loaded with the head
  // read pointer and already decoded for the macro's parity. Decoding from the
  // shared pointer missed the macro setup at 125 MHz.
  assign sram_write_data[0] = head_word[{sram_write_entry[0], 1'b0}];
  assign sram_write_data[1] = head_word[{sram_write_entry[1], 1'b1}];
  assign sram_write_address[0] = body_write_pointer[9:1] + 9'(body_write_pointer[0]);
  assign sram_write_address[1] = body_write_pointer[9:1];

  for (genvar macro = 0; macro < 2; macro++) begin : u_peak
    assign sram_write[macro] = (drain == 2'd2) || ((drain == 2'd1) && body_write_pointer[0] == 1'(macro));
    assign sram_read[macro] = issue && body_read_pointer[0] == 1'(macro);
    assign sram_address[macro] = sram_write[macro] ? sram_write_address[macro] : body_read_pointer[9:1];

    peak_sram u_peak_sram (
      .clk        (clk),
      .write      (sram_write[macro]),
      .read       (sram_read[macro]),
      .address    (sram_address[macro]),
      .write_data (sram_write_data[macro]),
      .read_data  (sram_read_data[macro])
    );
  end

  // push read data into the output queue two cycles after the read
  logic             push;
  logic [QUEUE-1:0] queue_clk;

  assign push = read_valid_2;

  for (genvar entry = 0; entry < QUEUE; entry++) begin : u_queue
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && queue_write_pointer == 2'(entry)),
      .test_enable (test_mode),
      .gated_clk   (queue_clk[entry])
    );

    logic [63:0] word;

    always_ff @(posedge queue_clk[entry]) begin
      word <= sram_read_data[read_macro_2];
    end

    assign queue_word[entry] = word;
  end

  assign out_valid = queue_count != 3'd0;
  assign out_word.data = queue_word[queue_read_pointer];
  assign out_word.kind = KIND_PEAK;
  assign out_word.last = 1'b1;

  // update pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_write_pointer <= '0;
      head_read_pointer <= '0;
      sram_write_entry <= '0;
      head_count <= '0;
      body_write_pointer <= '0;
      body_read_pointer <= '0;
      read_valid_1 <= 1'b0;
      read_macro_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_macro_2 <= 1'b0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      total_count <= '0;
      peak_drop <= '0;
    end else begin
      head_write_pointer <= head_write_pointer + HEAD_BITS'(accepted);
      head_read_pointer <= head_read_next;
      sram_write_entry[0] <= head_read_next[HEAD_BITS-1:1] + ENTRY_BITS'(head_read_next[0]);
      sram_write_entry[1] <= head_read_next[HEAD_BITS-1:1];
      head_count <= head_count + (HEAD_BITS + 1)'(accepted) - (HEAD_BITS + 1)'(drain);
      body_write_pointer <= body_write_pointer + 11'(drain);
      body_read_pointer <= body_read_pointer + 11'(issue);
      read_valid_1 <= issue;
      read_macro_1 <= body_read_pointer[0];
      read_valid_2 <= read_valid_1;
      read_macro_2 <= read_macro_1;
      queue_write_pointer <= queue_write_pointer + 2'(push);
      queue_read_pointer <= queue_read_pointer + 2'(pop);
      queue_count <= queue_count + 3'(push) - 3'(pop);
      total_count <= total_count + 11'(accepted) - 11'(pop);
      peak_drop <= refused;
    end
  end

  // count cycles like the stamp counter for the age check
  logic [4:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 5'd0;
    end else begin
      cycle_count <= cycle_count + 5'd1;
    end
  end

  // check the head age, slot order, body room and macro selects
  /* verilator lint_off SYNCASYNCNET */
  for (genvar slot = 0; slot < SLOTS; slot++) begin : u_check
    head_age: assert property (
      @(posedge clk) disable iff (!rst_n)
      accept[slot] |-> 5'(cycle_count + 5'd1 - peak_event[slot].stamp) <= 5'd22
    ) else $error("peak_stage: slot %0d word written to the head %0d cycles after its apex word entered",
                  slot, 5'(cycle_count + 5'd1 - peak_event[slot].stamp));

    if (slot > 0) begin : g_order
      slot_order: assert property (
        @(posedge clk) disable iff (!rst_n)
        incoming[slot] |-> incoming[slot - 1]
      ) else $error("peak_stage: slot %0d valid without slot %0d", slot, slot - 1);
    end
  end

  body_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    drain != 2'd0 |-> 32'(body_count) + 32'(drain) <= CAPACITY
  ) else $error("peak_stage: body full while the head drains");

  head_aligned: assert property (
    @(posedge clk) disable iff (!rst_n)
    head_read_pointer == body_write_pointer[HEAD_BITS-1:0]
  ) else $error("peak_stage: head read pointer and body write pointer out of step");

  write_entry_even: assert property (
    @(posedge clk) disable iff (!rst_n)
    sram_write_entry[0] == head_read_pointer[HEAD_BITS-1:1] + ENTRY_BITS'(head_read_pointer[0])
  ) else $error("peak_stage: macro 0 write entry %0d, head read pointer %0d", sram_write_entry[0], head_read_pointer);

  write_entry_odd: assert property (
    @(posedge clk) disable iff (!rst_n)
    sram_write_entry[1] == head_read_pointer[HEAD_BITS-1:1]
  ) else $error("peak_stage: macro 1 write entry %0d, head read pointer %0d", sram_write_entry[1], head_read_pointer);
  /* verilator lint_on SYNCASYNCNET */

endmodule
