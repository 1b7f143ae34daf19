// Clock root mux: functional clock, or the shift clock when select is high.
// It is glitch-free by protocol, because select changes only while both
// clocks are low.
module bcjr_clock_mux (
  input  wire func_clk,
  input  wire shift_clk,
  input  wire select,
  output wire clk_out
);

  wire select_n;

  INVx1_ASAP7_75t_R u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (select_n),
    .B1 (shift_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
