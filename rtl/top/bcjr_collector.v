// Collector: puts the LLR beats of the six partitions back in window order.
// Each partition's beats land in its own four-beat queue, and a credit goes
// back for every beat taken out. Window w is taken from partition w mod 6,
// eight beats in order, whenever the LLR output queue has room. A queue of
// per-window information from the distributor gives each window's
// generation and whether it ends a frame.
module bcjr_collector (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [5:0]   part_valid,
  input  wire [383:0] part_data,
  output reg  [5:0]   part_credit,

  input  wire         window_dealt,
  input  wire         window_gen,
  input  wire         window_last,

  output reg          window_done,
  output reg          done_gen,

  input  wire         llr_full,
  output wire         llr_push,
  output wire [63:0]  llr_push_data,
  output wire         llr_push_last,
  output wire         empty
);

  // Partition queues
  wire [5:0]   filled;
  wire [5:0]   read;
  wire [383:0] queue_data;

  genvar part;
  generate
    for (part = 0; part < 6; part = part + 1) begin : gen_queue
      bcjr_collect_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .write      (part_valid[part]),
        .write_data (part_data[64*part+63:64*part]),
        .read       (read[part]),
        .read_data  (queue_data[64*part+63:64*part]),
        .filled     (filled[part])
      );
    end
  endgenerate

  // Window order
  reg [5:0] window_part;
  reg [2:0] beat;

  wire take = |(window_part & filled) & ~llr_full;
  wire last_beat = (beat == 3'd7);

  assign read = take ? window_part : 6'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      window_part <= 6'b000001;
      beat <= 3'd0;
    end else if (take) begin
      beat <= beat + 3'd1;
      if (last_beat) begin
        window_part <= {window_part[4:0], window_part[5]};
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      part_credit <= 6'd0;
    end else begin
      part_credit <= read;
    end
  end

  // Selected beat
  reg [63:0] selected;
  integer index;

  always @(*) begin
    selected = 64'd0;
    for (index = 0; index < 6; index = index + 1) begin
      selected = selected | (queue_data[64*index+63 -: 64] & {64{window_part[index]}});
    end
  end

  // Window information. At most eight windows per partition can be
  // outstanding between the distributor and this point, so 64 entries
  // never overflow.
  reg [1:0] window_info [0:63];
  reg [5:0] info_write_pointer;
  reg [5:0] info_read_pointer;

  always @(posedge clk) begin
    if (window_dealt) begin
      window_info[info_write_pointer] <= {window_gen, window_last};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      info_write_pointer <= 6'd0;
      info_read_pointer <= 6'd0;
    end else begin
      info_write_pointer <= info_write_pointer + {5'd0, window_dealt};
      info_read_pointer <= info_read_pointer + {5'd0, take & last_beat};
    end
  end

  wire [1:0] info = window_info[info_read_pointer];

  always @(posedge clk) begin
    if (!rst_n) begin
      window_done <= 1'b0;
    end else begin
      window_done <= take & last_beat;
    end
  end

  always @(posedge clk) begin
    done_gen <= info[1];
  end

  assign llr_push = take;
  assign llr_push_data = selected;
  assign llr_push_last = last_beat & info[0];
  assign empty = ~(|filled);

endmodule
