// LLR output register and queue.
// Entry 0 is the port register and entries 1 and 2 queue behind it. The
// collector may push whenever fewer than three beats are held, so a beat
// leaves every cycle while llr_ready stays high. The FRAMES count is kept
// here in Gray code for the register file.
module bcjr_port_out (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        push,
  input  wire [63:0] push_data,
  input  wire        push_last,
  output wire        full,

  output wire        llr_valid,
  output wire [63:0] llr_data,
  input  wire        llr_ready,

  output reg  [7:0]  frames_gray,
  output wire        empty
);

  reg [1:0]  count;
  reg [63:0] data0;
  reg [63:0] data1;
  reg [63:0] data2;
  reg        last0;
  reg        last1;
  reg        last2;

  wire pop = (count != 2'd0) & llr_ready;

  // Position at which a pushed beat lands
  wire [1:0] slot = count - {1'b0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= slot + {1'b0, push};
    end
  end

  // Shift on pop, write at the tail
  always @(posedge clk) begin
    if (push & (slot == 2'd0)) begin
      data0 <= push_data;
      last0 <= push_last;
    end else if (pop) begin
      data0 <= data1;
      last0 <= last1;
    end
    if (push & (slot == 2'd1)) begin
      data1 <= push_data;
      last1 <= push_last;
    end else if (pop) begin
      data1 <= data2;
      last1 <= last2;
    end
    if (push & (slot == 2'd2)) begin
      data2 <= push_data;
      last2 <= push_last;
    end
  end

  assign full = (count == 2'd3);
  assign llr_valid = (count != 2'd0) & rst_n;
  assign llr_data = data0;
  assign empty = (count == 2'd0);

  // Frames whose last beat has left
  reg [7:0] frames;

  always @(posedge clk) begin
    if (!rst_n) begin
      frames <= 8'd0;
      frames_gray <= 8'd0;
    end else begin
      if (pop & last0) begin
        frames <= frames + 8'd1;
      end
      frames_gray <= frames ^ {1'b0, frames[7:1]};
    end
  end

endmodule
