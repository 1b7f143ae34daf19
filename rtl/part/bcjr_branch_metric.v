// Branch-metric pipeline for one ACS array. The first stage forms
// c*y + 16*La for the step, the second subtracts c*isi(s) of the window's
// configuration set for every state, shifts and clips to A(s). With
// DIFFERENCES set a third stage adds the forward array's branch
// differences A(j) - A(j + STATES/2), so that its compare needs no adder
// of its own. A tag travels with each step.
module bcjr_branch_metric #(
  parameter STATES = 16,
  parameter DIFFERENCES = 0,
  parameter TAG_WIDTH = 1
) (
  input  wire                          clk,
  input  wire                          reset,
  input  wire                          sample_valid,
  input  wire                          sample_start,
  input  wire [7:0]                    sample_y,
  input  wire [5:0]                    sample_prior,
  input  wire                          sample_gen,
  input  wire [TAG_WIDTH-1:0]          sample_tag,
  input  wire [15:0]                   scales,
  input  wire [2*18*(STATES/2)-1:0]    products,
  output wire                          branch_valid,
  output wire                          branch_start_ahead,
  output wire [8*STATES-1:0]           magnitudes,
  output wire [9*(STATES/2)-1:0]       differences,
  output wire [TAG_WIDTH-1:0]          branch_tag
);

  localparam HALF = STATES / 2;

  function [7:0] clip;
    input [18:0] value;
    reg   [14:0] shifted;
    begin
      shifted = value[18:4];
      if (!shifted[14] && shifted[13:7] != 7'd0) begin
        clip = 8'sd127;
      end else if (shifted[14] && (shifted[13:7] != 7'h7f || shifted[6:0] == 7'd0)) begin
        clip = -8'sd127;
      end else begin
        clip = shifted[7:0];
      end
    end
  endfunction

  // Channel and prior term
  reg                 stage1_valid;
  reg                 stage1_start;
  reg                 stage1_gen;
  reg [16:0]          stage1_term;
  reg [TAG_WIDTH-1:0] stage1_tag;

  wire [7:0]  scale = sample_gen ? scales[15:8] : scales[7:0];
  wire signed [8:0]  scale_signed = {1'b0, scale};
  wire signed [7:0]  sample_signed = sample_y;
  wire signed [16:0] channel = scale_signed * sample_signed;
  wire signed [16:0] prior_term = {{7{sample_prior[5]}}, sample_prior, 4'd0};

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_start <= 1'b0;
    end else begin
      stage1_valid <= sample_valid;
      stage1_start <= sample_valid & sample_start;
    end
  end

  always @(posedge clk) begin
    stage1_gen <= sample_gen;
    stage1_term <= channel + prior_term;
    stage1_tag <= sample_tag;
  end

  // Magnitudes A(s) of every state
  // Only the states with a clear top bit have a stored product, because
  // isi(~s) = -isi(s). The complement state takes the sum instead.
  reg                 stage2_valid;
  reg [8*STATES-1:0]  stage2_magnitudes;
  reg [TAG_WIDTH-1:0] stage2_tag;

  wire [18*HALF-1:0] selected_products = stage1_gen ? products[18*HALF +: 18*HALF] : products[0 +: 18*HALF];
  wire [18:0] term_wide = {{2{stage1_term[16]}}, stage1_term};

  always @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  genvar state;
  generate
    for (state = 0; state < HALF; state = state + 1) begin : magnitude
      wire [17:0] product = selected_products[18*state +: 18];
      wire [18:0] product_wide = {product[17], product};
      wire [18:0] lower = term_wide - product_wide;
      wire [18:0] upper = term_wide + product_wide;

      always @(posedge clk) begin
        stage2_magnitudes[8*state +: 8] <= clip(lower);
        stage2_magnitudes[8*(STATES-1-state) +: 8] <= clip(upper);
      end
    end
  endgenerate

  always @(posedge clk) begin
    stage2_tag <= stage1_tag;
  end

  // Forward branch differences
  generate
    if (DIFFERENCES) begin : difference
      reg                 stage2_start;
      reg                 stage3_valid;
      reg [8*STATES-1:0]  stage3_magnitudes;
      reg [9*HALF-1:0]    stage3_differences;
      reg [TAG_WIDTH-1:0] stage3_tag;

      always @(posedge clk) begin
        if (reset) begin
          stage2_start <= 1'b0;
          stage3_valid <= 1'b0;
        end else begin
          stage2_start <= stage1_start;
          stage3_valid <= stage2_valid;
        end
      end

      for (state = 0; state < HALF; state = state + 1) begin : pair
        wire [8:0] first = {stage2_magnitudes[8*state+7], stage2_magnitudes[8*state +: 8]};
        wire [8:0] second = {stage2_magnitudes[8*(state+HALF)+7], stage2_magnitudes[8*(state+HALF) +: 8]};

        always @(posedge clk) begin
          stage3_differences[9*state +: 9] <= first - second;
        end
      end

      always @(posedge clk) begin
        stage3_magnitudes <= stage2_magnitudes;
        stage3_tag <= stage2_tag;
      end

      assign branch_valid = stage3_valid;
      assign branch_start_ahead = stage2_start;
      assign magnitudes = stage3_magnitudes;
      assign differences = stage3_differences;
      assign branch_tag = stage3_tag;
    end else begin : direct
      assign branch_valid = stage2_valid;
      assign branch_start_ahead = stage1_start;
      assign magnitudes = stage2_magnitudes;
      assign differences = {9*HALF{1'b0}};
      assign branch_tag = stage2_tag;
    end
  endgenerate

endmodule
