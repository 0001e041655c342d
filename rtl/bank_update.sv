// Bank read-add-write pipeline
module bank_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               event_valid,
  input  logic [9:0]         event_address,
  input  logic signed [19:0] event_area,
  output logic               event_ready,
  input  logic               sweep_read,
  input  logic [9:0]         sweep_address,
  output logic               sweep_valid,
  output logic [31:0]        sweep_data,
  output logic               clearing,
  output logic               idle,
  output logic               write_enable,
  output logic [9:0]         write_address,
  output logic [31:0]        write_data,
  output logic               read_enable,
  output logic [9:0]         read_address,
  input  logic [31:0]        read_data
);

  logic [9:0]         clear_address;
  logic               take;

  logic               data_valid;
  logic               data_sweep;
  logic [9:0]         data_address;
  logic signed [19:0] data_area;
  logic [31:0]        bin_read;

  logic               add_valid;
  logic               add_sweep;
  logic [9:0]         add_address;
  logic signed [19:0] add_area;
  logic               add_forward_newest;
  logic               add_forward_older;
  logic [31:0]        operand;
  logic [32:0]        sum_wide;
  logic [31:0]        sum;
  logic [31:0]        result;

  logic               last_valid;
  logic [9:0]         last_address;
  logic [31:0]        last_sum;
  logic [31:0]        older_sum;

  // Clear every bin after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 10'd1;
      if (clear_address == 10'd1023) begin
        clearing <= 1'b0;
      end
    end
  end

  // Read stage: the sweep has the port while it runs
  assign event_ready = !clearing && !sweep_read;
  assign take = event_valid && event_ready;
  assign read_enable = take || sweep_read;
  assign read_address = sweep_read ? sweep_address : event_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_sweep <= 1'b0;
      data_address <= '0;
      data_area <= '0;
    end else begin
      data_valid <= read_enable;
      data_sweep <= sweep_read;
      data_address <= read_address;
      data_area <= event_area;
    end
  end

  // Data stage: capture read data at the macro pins
  // B_DOUT arrives late in the cycle, so nothing may sit in front of this register.
  always_ff @(posedge clk) begin
    bin_read <= read_data;
  end

  // Compare with the two sums that the read missed
  // The event now adding writes after this read, and the one before it
  // wrote on the same edge as the read, which the macro leaves undefined.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_sweep <= 1'b0;
      add_address <= '0;
      add_area <= '0;
      add_forward_newest <= 1'b0;
      add_forward_older <= 1'b0;
    end else begin
      add_valid <= data_valid;
      add_sweep <= data_sweep;
      add_address <= data_address;
      add_area <= data_area;
      add_forward_newest <= data_valid && add_valid && (data_address == add_address);
      add_forward_older <= data_valid && last_valid && (data_address == last_address);
    end
  end

  // Add stage: saturating sum, written back through port A
  always_comb begin
    if (add_forward_newest) begin
      operand = last_sum;
    end else if (add_forward_older) begin
      operand = older_sum;
    end else begin
      operand = bin_read;
    end
    sum_wide = {operand[31], operand} + {{13{add_area[19]}}, add_area};
    if (sum_wide[32] != sum_wide[31]) begin
      sum = sum_wide[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      sum = sum_wide[31:0];
    end
    result = add_sweep ? 32'd0 : sum;
  end

  assign write_enable = add_valid || clearing;
  assign write_address = clearing ? clear_address : add_address;
  assign write_data = clearing ? 32'd0 : result;

  // Keep the last two written sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_address <= '0;
      last_sum <= '0;
      older_sum <= '0;
    end else begin
      last_valid <= add_valid;
      last_address <= add_address;
      last_sum <= result;
      older_sum <= last_sum;
    end
  end

  // Return swept bins to the readout
  assign sweep_valid = add_valid && add_sweep;
  assign sweep_data = bin_read;
  assign idle = !data_valid && !add_valid;

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // Check port use
  assert property (@(posedge clk) disable iff (!rst_n) !(clearing && (add_valid || sweep_read)))
    else $error("bank access during the clear");

  assert property (@(posedge clk) disable iff (!rst_n) !(sweep_read && event_valid))
    else $error("sweep read while events wait");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
