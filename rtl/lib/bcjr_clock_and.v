// Clock AND gate, a kit cell so that a generated clock can be defined on its output
module bcjr_clock_and (
  input  wire a,
  input  wire b,
  output wire y
);

  AND2x2_ASAP7_75t_R u_and (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
