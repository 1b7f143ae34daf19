// Signed maximum of 8 or 16 values in two pipeline stages
module bcjr_max_tree #(
  parameter COUNT = 16,
  parameter WIDTH = 13
) (
  input  wire                   clk,
  input  wire [WIDTH*COUNT-1:0] values,
  output reg  [WIDTH-1:0]       maximum
);

  localparam QUARTER = COUNT / 4;

  function [WIDTH-1:0] larger;
    input [WIDTH-1:0] a;
    input [WIDTH-1:0] b;
    begin
      larger = $signed(a) < $signed(b) ? b : a;
    end
  endfunction

  // Maxima of groups of four
  reg [WIDTH*QUARTER-1:0] group_maximum;

  genvar group;
  generate
    for (group = 0; group < QUARTER; group = group + 1) begin : first_stage
      wire [WIDTH-1:0] pair0 = larger(values[WIDTH*(4*group) +: WIDTH], values[WIDTH*(4*group+1) +: WIDTH]);
      wire [WIDTH-1:0] pair1 = larger(values[WIDTH*(4*group+2) +: WIDTH], values[WIDTH*(4*group+3) +: WIDTH]);

      always @(posedge clk) begin
        group_maximum[WIDTH*group +: WIDTH] <= larger(pair0, pair1);
      end
    end
  endgenerate

  // Maximum of the groups
  generate
    if (QUARTER == 4) begin : four_groups
      wire [WIDTH-1:0] pair0 = larger(group_maximum[0 +: WIDTH], group_maximum[WIDTH +: WIDTH]);
      wire [WIDTH-1:0] pair1 = larger(group_maximum[2*WIDTH +: WIDTH], group_maximum[3*WIDTH +: WIDTH]);

      always @(posedge clk) begin
        maximum <= larger(pair0, pair1);
      end
    end else begin : two_groups
      always @(posedge clk) begin
        maximum <= larger(group_maximum[0 +: WIDTH], group_maximum[WIDTH +: WIDTH]);
      end
    end
  endgenerate

endmodule
