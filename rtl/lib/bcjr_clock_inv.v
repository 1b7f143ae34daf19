// Clock inverter, a kit cell kept apart from synthesis
module bcjr_clock_inv (
  input  wire a,
  output wire y
);

  INVx1_ASAP7_75t_R u_inv (
    .A (a),
    .Y (y)
  );

endmodule
