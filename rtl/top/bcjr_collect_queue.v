// Four-beat LLR queue of one partition in the collector
module bcjr_collect_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write,
  input  wire [63:0] write_data,
  input  wire        read,
  output wire [63:0] read_data,
  output wire        filled
);

  reg [63:0] entry0;
  reg [63:0] entry1;
  reg [63:0] entry2;
  reg [63:0] entry3;
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write};
      read_pointer <= read_pointer + {2'd0, read};
    end
  end

  always @(posedge clk) begin
    if (write & (write_pointer[1:0] == 2'd0)) begin
      entry0 <= write_data;
    end
    if (write & (write_pointer[1:0] == 2'd1)) begin
      entry1 <= write_data;
    end
    if (write & (write_pointer[1:0] == 2'd2)) begin
      entry2 <= write_data;
    end
    if (write & (write_pointer[1:0] == 2'd3)) begin
      entry3 <= write_data;
    end
  end

  assign read_data = read_pointer[1] ? (read_pointer[0] ? entry3 : entry2) : (read_pointer[0] ? entry1 : entry0);
  assign filled = (write_pointer != read_pointer);

endmodule
