// Extrinsic LLR of one step a cycle, in the order the backward pass delivers
// them. The forward and backward metrics are first taken relative to state 0
// so that the branch sums are plain integers. Then come the sums for both
// input bits, two maximum trees and the saturated difference less the prior.
// Latency is five cycles.
module bcjr_llr_unit #(
  parameter STATES = 16
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 step_valid,
  input  wire                 step_bank,
  input  wire [5:0]           step_index,
  input  wire [5:0]           step_prior,
  input  wire [12*STATES-1:0] alphas,
  input  wire [12*STATES-1:0] betas,
  input  wire [8*STATES-1:0]  magnitudes,
  output reg                  llr_valid,
  output reg                  llr_bank,
  output reg  [5:0]           llr_step,
  output reg  [7:0]           llr_value
);

  // Step tag through the pipeline
  reg [3:0] valid_delay;
  reg [6:0] tag_delay [0:3];
  reg [5:0] prior_delay [0:3];

  always @(posedge clk) begin
    if (reset) begin
      valid_delay <= 4'd0;
    end else begin
      valid_delay <= {valid_delay[2:0], step_valid};
    end
  end

  always @(posedge clk) begin
    tag_delay[0] <= {step_bank, step_index};
    tag_delay[1] <= tag_delay[0];
    tag_delay[2] <= tag_delay[1];
    tag_delay[3] <= tag_delay[2];
    prior_delay[0] <= step_prior;
    prior_delay[1] <= prior_delay[0];
    prior_delay[2] <= prior_delay[1];
    prior_delay[3] <= prior_delay[2];
  end

  // Relative metrics
  reg [12*STATES-1:0] relative_alphas;
  reg [12*STATES-1:0] relative_betas;
  reg [8*STATES-1:0]  branch_magnitudes;

  genvar state;
  generate
    for (state = 0; state < STATES; state = state + 1) begin : relative
      always @(posedge clk) begin
        relative_alphas[12*state +: 12] <= alphas[12*state +: 12] - alphas[11:0];
        relative_betas[12*state +: 12] <= betas[12*state +: 12] - betas[11:0];
      end
    end
  endgenerate

  always @(posedge clk) begin
    branch_magnitudes <= magnitudes;
  end

  // Branch sums for input 0 and input 1
  reg [13*STATES-1:0] sums0;
  reg [13*STATES-1:0] sums1;

  generate
    for (state = 0; state < STATES; state = state + 1) begin : branch_sum
      localparam NEXT0 = (2 * state) % STATES;
      localparam NEXT1 = (2 * state + 1) % STATES;

      wire [11:0] alpha = relative_alphas[12*state +: 12];
      wire [11:0] beta0 = relative_betas[12*NEXT0 +: 12];
      wire [11:0] beta1 = relative_betas[12*NEXT1 +: 12];
      wire [7:0]  magnitude = branch_magnitudes[8*state +: 8];
      wire [12:0] alpha_wide = {alpha[11], alpha};
      wire [12:0] beta0_wide = {beta0[11], beta0};
      wire [12:0] beta1_wide = {beta1[11], beta1};
      wire [12:0] magnitude_wide = {{5{magnitude[7]}}, magnitude};

      always @(posedge clk) begin
        sums0[13*state +: 13] <= alpha_wide + magnitude_wide + beta0_wide;
        sums1[13*state +: 13] <= alpha_wide - magnitude_wide + beta1_wide;
      end
    end
  endgenerate

  // Maxima
  wire [12:0] maximum0;
  wire [12:0] maximum1;

  bcjr_max_tree #(
    .COUNT (STATES),
    .WIDTH (13)
  ) u_max0 (
    .clk     (clk),
    .values  (sums0),
    .maximum (maximum0)
  );

  bcjr_max_tree #(
    .COUNT (STATES),
    .WIDTH (13)
  ) u_max1 (
    .clk     (clk),
    .values  (sums1),
    .maximum (maximum1)
  );

  // Saturated extrinsic LLR
  wire [13:0] difference = {maximum0[12], maximum0} - {maximum1[12], maximum1};
  wire [13:0] extrinsic = {difference[13], difference[13:1]} - {{8{prior_delay[3][5]}}, prior_delay[3]};

  always @(posedge clk) begin
    if (reset) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= valid_delay[3];
    end
  end

  always @(posedge clk) begin
    llr_bank <= tag_delay[3][6];
    llr_step <= tag_delay[3][5:0];
    if (!extrinsic[13] && extrinsic[12:7] != 6'd0) begin
      llr_value <= 8'sd127;
    end else if (extrinsic[13] && (extrinsic[12:7] != 6'h3f || extrinsic[6:0] == 7'd0)) begin
      llr_value <= -8'sd127;
    end else begin
      llr_value <= extrinsic[7:0];
    end
  end

endmodule
