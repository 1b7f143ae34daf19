// Turns one sample-buffer word every four cycles into one sample a cycle.
// A forward fetch hands out lanes 0 to 3 and a reverse fetch lanes 3 to 0.
// The forward fetch takes lane 0 straight from the memory output and keeps
// only lanes 1 to 3. This puts the forward metrics into the metric store one
// cycle ahead of the backward pass that reads them.
module bcjr_sample_fetch #(
  parameter REVERSE = 0,
  parameter TAG_WIDTH = 1
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 word_valid,
  input  wire                 word_first,
  input  wire [5:0]           word_step,
  input  wire [TAG_WIDTH-1:0] word_tag,
  input  wire [63:0]          read_data,
  output reg                  sample_valid,
  output reg                  sample_start,
  output reg  [5:0]           sample_step,
  output reg  [7:0]           sample_y,
  output reg  [5:0]           sample_prior,
  output reg  [TAG_WIDTH-1:0] sample_tag
);

  generate
    if (REVERSE) begin : reverse
      reg [63:0]          word;
      reg                 word_first_held;
      reg [5:0]           word_step_held;
      reg [TAG_WIDTH-1:0] word_tag_held;
      reg [2:0]           lanes_left;

      wire [1:0]  lane = lanes_left[1:0] - 2'd1;
      wire [15:0] lane_data = word[16*lane +: 16];
      wire        word_begins = lanes_left == 3'd4;

      always @(posedge clk) begin
        if (reset) begin
          lanes_left <= 3'd0;
          sample_valid <= 1'b0;
          sample_start <= 1'b0;
        end else begin
          if (word_valid) begin
            lanes_left <= 3'd4;
          end else if (lanes_left != 3'd0) begin
            lanes_left <= lanes_left - 3'd1;
          end
          sample_valid <= lanes_left != 3'd0;
          sample_start <= word_begins && word_first_held;
        end
      end

      always @(posedge clk) begin
        if (word_valid) begin
          word <= read_data;
          word_first_held <= word_first;
          word_step_held <= word_step;
          word_tag_held <= word_tag;
        end
      end

      always @(posedge clk) begin
        sample_y <= lane_data[7:0];
        sample_prior <= lane_data[13:8];
        if (word_begins) begin
          sample_step <= word_step_held;
          sample_tag <= word_tag_held;
        end else begin
          sample_step <= sample_step - 6'd1;
        end
      end
    end else begin : forward
      reg [47:0] word;
      reg [1:0]  lanes_left;

      wire [1:0]  stored_lane = 2'd3 - lanes_left;
      wire [15:0] lane_data = word_valid ? read_data[15:0] : word[16*stored_lane +: 16];

      always @(posedge clk) begin
        if (reset) begin
          lanes_left <= 2'd0;
          sample_valid <= 1'b0;
          sample_start <= 1'b0;
        end else begin
          if (word_valid) begin
            lanes_left <= 2'd3;
          end else if (lanes_left != 2'd0) begin
            lanes_left <= lanes_left - 2'd1;
          end
          sample_valid <= word_valid || lanes_left != 2'd0;
          sample_start <= word_valid && word_first;
        end
      end

      always @(posedge clk) begin
        if (word_valid) begin
          word <= read_data[63:16];
        end
      end

      always @(posedge clk) begin
        sample_y <= lane_data[7:0];
        sample_prior <= lane_data[13:8];
        if (word_valid) begin
          sample_step <= word_step;
          sample_tag <= word_tag;
        end else begin
          sample_step <= sample_step + 6'd1;
        end
      end
    end
  endgenerate

endmodule
