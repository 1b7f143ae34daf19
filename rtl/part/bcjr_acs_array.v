// One trellis step per cycle over all states, forward or backward.
// The forward array updates state t from its predecessors t/2 and
// t/2 + STATES/2, the backward array updates state s from its successors
// 2s and 2s+1 (mod STATES). Asserting init loads init_metrics in place of a
// step, so the register holds the starting metrics during the first step.
module bcjr_acs_array #(
  parameter STATES = 16,
  parameter BACKWARD = 0
) (
  input  wire                  clk,
  input  wire                  init,
  input  wire [12*STATES-1:0]  init_metrics,
  input  wire [8*STATES-1:0]   magnitudes,
  input  wire [9*STATES/2-1:0] differences,
  output wire [12*STATES-1:0]  metrics
);

  localparam HALF = STATES / 2;

  genvar state;
  generate
    for (state = 0; state < STATES; state = state + 1) begin : unit
      if (BACKWARD) begin : backward
        // Successors 2s and 2s+1 with branches A(s) and -A(s)
        localparam NEXT0 = (2 * state) % STATES;
        localparam NEXT1 = (2 * state + 1) % STATES;

        bcjr_acs_unit #(
          .NEGATE_BRANCH0    (1'b0),
          .NEGATE_BRANCH1    (1'b1),
          .NEGATE_DIFFERENCE (1'b0)
        ) u_acs (
          .clk         (clk),
          .init        (init),
          .init_metric (init_metrics[12*state +: 12]),
          .metric0     (metrics[12*NEXT0 +: 12]),
          .metric1     (metrics[12*NEXT1 +: 12]),
          .branch0     (magnitudes[8*state +: 8]),
          .branch1     (magnitudes[8*state +: 8]),
          .difference  ({magnitudes[8*state +: 8], 1'b0}),
          .metric      (metrics[12*state +: 12])
        );
      end else begin : forward
        // Predecessors j and j + STATES/2, input bit t & 1
        localparam PREVIOUS0 = state / 2;
        localparam PREVIOUS1 = state / 2 + HALF;
        localparam [0:0] NEGATE = (state % 2) == 1;

        bcjr_acs_unit #(
          .NEGATE_BRANCH0    (NEGATE),
          .NEGATE_BRANCH1    (NEGATE),
          .NEGATE_DIFFERENCE (NEGATE)
        ) u_acs (
          .clk         (clk),
          .init        (init),
          .init_metric (init_metrics[12*state +: 12]),
          .metric0     (metrics[12*PREVIOUS0 +: 12]),
          .metric1     (metrics[12*PREVIOUS1 +: 12]),
          .branch0     (magnitudes[8*PREVIOUS0 +: 8]),
          .branch1     (magnitudes[8*PREVIOUS1 +: 8]),
          .difference  (differences[9*PREVIOUS0 +: 9]),
          .metric      (metrics[12*state +: 12])
        );
      end
    end
  endgenerate

endmodule
