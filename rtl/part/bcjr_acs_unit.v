// Add-compare-select unit with a 12-bit modulo state metric
module bcjr_acs_unit #(
  parameter [0:0] NEGATE_BRANCH0 = 1'b0,
  parameter [0:0] NEGATE_BRANCH1 = 1'b0,
  parameter [0:0] NEGATE_DIFFERENCE = 1'b0
) (
  input  wire        clk,
  input  wire        init,
  input  wire [11:0] init_metric,
  input  wire [11:0] metric0,
  input  wire [11:0] metric1,
  input  wire [7:0]  branch0,
  input  wire [7:0]  branch1,
  input  wire [8:0]  difference,
  output reg  [11:0] metric
);

  wire [11:0] branch0_wide = {{4{branch0[7]}}, branch0};
  wire [11:0] branch1_wide = {{4{branch1[7]}}, branch1};
  wire [11:0] difference_wide = {{3{difference[8]}}, difference};

  // Candidates
  wire [11:0] candidate0;
  wire [11:0] candidate1;

  generate
    if (NEGATE_BRANCH0) begin : negative0
      assign candidate0 = metric0 - branch0_wide;
    end else begin : positive0
      assign candidate0 = metric0 + branch0_wide;
    end
    if (NEGATE_BRANCH1) begin : negative1
      assign candidate1 = metric1 - branch1_wide;
    end else begin : positive1
      assign candidate1 = metric1 + branch1_wide;
    end
  endgenerate

  // Modulo compare
  // candidate0 - candidate1 equals metric0 - metric1 + difference, so we take
  // its sign from a carry-save sum that runs in parallel with the candidate
  // adders instead of after them.
  wire [11:0] compare_a = metric0;
  wire [11:0] compare_b = ~metric1;
  wire [11:0] compare_c = NEGATE_DIFFERENCE ? ~difference_wide : difference_wide;
  wire [11:0] partial_sum = compare_a ^ compare_b ^ compare_c;
  wire [11:0] partial_carry = (compare_a & compare_b) | (compare_a & compare_c) | (compare_b & compare_c);
  wire [11:0] compare_sum = partial_sum + {partial_carry[10:0], 1'b1} + {11'd0, NEGATE_DIFFERENCE};
  wire take_second = compare_sum[11];

  // Select
  always @(posedge clk) begin
    if (init) begin
      metric <= init_metric;
    end else if (take_second) begin
      metric <= candidate1;
    end else begin
      metric <= candidate0;
    end
  end

endmodule
