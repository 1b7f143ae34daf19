// Shift clock counter and decodes
module bcjr_test_clock (
  input  wire scan_clk,
  input  wire scan_en,
  output wire shift_clk_a,
  output wire shift_clk_b,
  output wire shift_clk_c
);

  // Two-bit Johnson counter on both edges of scan_clk. Only one flop
  // changes at a time, so the decodes below cannot glitch. The clear is
  // asynchronous so that the first rising edge after scan_en rises is
  // always group A's, whether or not scan_clk ran before.
  reg qr;
  reg qf;

  always @(posedge scan_clk or negedge scan_en) begin
    if (!scan_en) begin
      qr <= 1'b0;
    end else begin
      qr <= ~qf;
    end
  end

  always @(negedge scan_clk or negedge scan_en) begin
    if (!scan_en) begin
      qf <= 1'b0;
    end else begin
      qf <= qr;
    end
  end

  // Decodes
  wire qr_n;
  wire qf_n;

  bcjr_clock_inv u_invert_qr (
    .a (qr),
    .y (qr_n)
  );

  bcjr_clock_inv u_invert_qf (
    .a (qf),
    .y (qf_n)
  );

  bcjr_clock_and u_decode_a (
    .a (qr),
    .b (qf_n),
    .y (shift_clk_a)
  );

  bcjr_clock_and u_decode_b (
    .a (qr),
    .b (qf),
    .y (shift_clk_b)
  );

  bcjr_clock_and u_decode_c (
    .a (qr_n),
    .b (qf),
    .y (shift_clk_c)
  );

endmodule
