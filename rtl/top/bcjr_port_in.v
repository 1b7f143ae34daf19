// Sample port register and skid queue.
// The port register takes the pins at every edge and its beat moves on at
// the next edge, to the distributor if it takes it, else into the skid
// queue. The queue falls through when empty, so an idle beat reaches the
// spine register one edge after the port register. smp_ready is a
// register that is set only while at most one beat is held, so the two
// queue entries absorb the beat accepted while it falls.
module bcjr_port_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         configured,
  input  wire         smp_valid,
  input  wire [127:0] smp_data,
  output wire         smp_ready,
  output wire         head_valid,
  output wire [127:0] head_data,
  input  wire         head_take,
  output wire         head_second,
  output wire         empty
);

  reg         port_valid;
  reg [127:0] port_data;
  reg [1:0]   skid_count;
  reg [127:0] skid_data0;
  reg [127:0] skid_data1;
  reg         ready;

  // Port register
  wire accept = smp_valid & ready;

  always @(posedge clk) begin
    port_data <= smp_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // Head of queue
  wire skid_empty = (skid_count == 2'd0);

  assign head_valid = port_valid | ~skid_empty;
  assign head_data = skid_empty ? port_data : skid_data0;

  // Skid queue
  wire [1:0] held_count = skid_count + {1'b0, port_valid};
  wire [1:0] skid_count_next = held_count - {1'b0, head_take};

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // Entry 1 is written whenever it cannot hold a live beat afterwards, and
  // entry 0 whenever its beat leaves or the queue is empty.
  always @(posedge clk) begin
    if (!skid_count[1]) begin
      skid_data1 <= port_data;
    end
  end

  always @(posedge clk) begin
    if (head_take | skid_empty) begin
      skid_data0 <= skid_count[1] ? skid_data1 : port_data;
    end
  end

  // Ready
  wire [1:0] total_next = skid_count_next + {1'b0, accept};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= configured & (total_next <= 2'd1);
    end
  end

  assign head_second = (held_count == 2'd2);
  assign smp_ready = ready & rst_n;
  assign empty = ~head_valid;

endmodule
