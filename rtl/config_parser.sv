// Configuration request parser
module config_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        launch,
  output logic        launch_write,
  output logic [15:0] launch_address,
  output logic [15:0] launch_data,
  input  logic        done,
  input  logic [2:0]  done_status,
  input  logic [31:0] done_data,
  output logic        push,
  output logic [63:0] push_word,
  input  logic        push_ready
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;

  localparam logic [7:0] STATUS_BAD_OPCODE = 8'd2;
  localparam logic [7:0] STATUS_ABANDONED = 8'd5;

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    BUSY
  } parser_state_t;

  parser_state_t state;
  logic          running;

  logic        take;
  logic        header_write;
  logic        header_read;
  logic [7:0]  tag;
  logic [15:0] address;

  // Take no word while the link domain is in reset. The crossing halves stop
  // only once the core has seen the reset, which is a few cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // accept a header only with room for its answer
  always_comb begin
    case (state)
      HEADER: in_ready = running && core_ready && push_ready;
      DATA: in_ready = running && core_ready;
      default: in_ready = 1'b0;
    endcase
  end

  assign take = in_valid && in_ready;
  assign header_write = (in_data[31:28] == OPCODE_WRITE) && (in_data[27:24] == 4'd0);
  assign header_read = (in_data[31:28] == OPCODE_READ) && (in_data[27:24] == 4'd0);

  // launch a read at its header and a write at its data word
  assign launch = take && (((state == HEADER) && header_read) || (state == DATA));
  assign launch_write = state == DATA;
  assign launch_address = (state == DATA) ? address : in_data[15:0];
  assign launch_data = in_data[15:0];

  // answer a bad header, a served request or an abandoned one
  always_comb begin
    push = 1'b0;
    push_word = '0;
    if ((state == HEADER) && take && !header_write && !header_read) begin
      push = 1'b1;
      push_word = {STATUS_BAD_OPCODE, in_data[23:16], in_data[15:0], 32'd0};
    end else if ((state == BUSY) && !core_ready) begin
      push = 1'b1;
      push_word = {STATUS_ABANDONED, tag, address, 32'd0};
    end else if ((state == BUSY) && done) begin
      push = 1'b1;
      push_word = {5'd0, done_status, tag, address, done_data};
    end
  end

  // step through the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      tag <= '0;
      address <= '0;
    end else begin
      case (state)
        HEADER: begin
          if (take) begin
            tag <= in_data[23:16];
            address <= in_data[15:0];
            if (header_write) begin
              state <= DATA;
            end else if (header_read) begin
              state <= BUSY;
            end
          end
        end
        DATA: begin
          if (take) begin
            state <= BUSY;
          end
        end
        default: begin
          if (!core_ready || done) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

endmodule
