// Reset taken across domains: the link register is cleared by a core register
module event_processor(core_clk, core_rst_n, link_clk, link_rst_n, d, q);
  input core_clk;
  input core_rst_n;
  input link_clk;
  input link_rst_n;
  input d;
  output q;
  wire core_held;
  wire one;
  sg13g2_tiehi tie (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 core_reset (
    .Q(core_held),
    .CLK(core_clk),
    .D(one),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 link_register (
    .Q(q),
    .CLK(link_clk),
    .D(d),
    .RESET_B(core_held)
  );
endmodule
