// Input register and an eight-entry transfer queue. The queue falls through
// when empty: the head is then the input register itself, so an idle path
// writes the low half of a beat at the edge after the input register. A
// beat leaves once its high half is written and a frame-end marker as soon
// as it is taken, and either returns one credit.
module bcjr_input_queue (
  input  wire         clk,
  input  wire         reset,
  input  wire         in_valid,
  input  wire         in_warm,
  input  wire         in_flush,
  input  wire [127:0] in_data,
  output reg          in_credit,
  output wire         head_valid,
  output wire         head_warm,
  output wire         head_flush,
  output wire         head_upper,
  output wire [127:0] head_data,
  input  wire         head_advance,
  output wire         empty,
  output reg          overflow
);

  // Input register
  reg         input_valid;
  reg         input_warm;
  reg         input_flush;
  reg [127:0] input_data;

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    input_warm <= in_warm;
    input_flush <= in_flush;
    input_data <= in_data;
  end

  // Queue
  reg [129:0] entry [0:7];
  reg [2:0]   write_pointer;
  reg [2:0]   read_pointer;
  reg [3:0]   count;
  reg         upper;

  wire         queue_empty = count == 4'd0;
  wire [129:0] queue_head = entry[read_pointer];

  assign head_valid = !queue_empty || input_valid;
  assign head_warm = queue_empty ? input_warm : queue_head[128];
  assign head_flush = queue_empty ? input_flush : queue_head[129];
  assign head_data = queue_empty ? input_data : queue_head[127:0];
  assign head_upper = upper;

  wire taken = head_valid && head_advance && (head_flush || upper);
  wire pop = !queue_empty && taken;
  wire full = count == 4'd8;

  // The input register is copied into the free entry whenever it holds a
  // transfer, so the entry enables do not wait for the head logic. Only the
  // pointer update depends on whether the head took it straight away.
  // Within the top's eight credits the queue is never full when a transfer
  // arrives, and one that finds it full is dropped and flagged.
  wire store = input_valid && !full;
  wire push = store && !(queue_empty && taken);

  always @(posedge clk) begin
    if (store) begin
      entry[write_pointer] <= {input_flush, input_warm, input_data};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      upper <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
      if (head_valid && head_advance && !head_flush) begin
        upper <= !upper;
      end
    end
  end

  // Credit and overflow
  always @(posedge clk) begin
    if (reset) begin
      in_credit <= 1'b0;
      overflow <= 1'b0;
    end else begin
      in_credit <= taken;
      if (input_valid && full) begin
        overflow <= 1'b1;
      end
    end
  end

  assign empty = queue_empty && !input_valid;

endmodule
