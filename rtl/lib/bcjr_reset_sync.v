// Reset synchronizer: asserts at once, releases after two edges of clk.
// Its flops are not scan flops, so test mode takes the reset pin directly.
module bcjr_reset_sync (
  input  wire clk,
  input  wire rst_pin_n,
  input  wire test_mode,
  output wire rst_n
);

  reg meta;
  reg stable;

  always @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_n = test_mode ? rst_pin_n : stable;

endmodule
