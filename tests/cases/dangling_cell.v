// One AND gate whose output drives nothing
module event_processor(core_clk, core_rst_n, a, b, q);
  input core_clk;
  input core_rst_n;
  input a;
  input b;
  output q;
  wire sweep_valid;
  sg13g2_dfrbpq_1 held (
    .Q(q),
    .CLK(core_clk),
    .D(a),
    .RESET_B(core_rst_n)
  );
  sg13g2_and2_1 unread (
    .X(sweep_valid),
    .A(a),
    .B(b)
  );
endmodule
