// Sample buffer: one 64 x 64 memory with three window areas of 16 words
// (words 0 to 47) and two warm-up areas of 8 words (words 48 to 63). The
// write side takes beats from the input queue, half a beat a cycle, into
// the next area in turn and keeps each area's window bookkeeping. The read
// side shares the single read port between the recursions in a fixed
// rotation of four slot cycles: forward, backward, warm-up, free.
module bcjr_sample_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // Input queue head
  input  wire         head_valid,
  input  wire         head_warm,
  input  wire         head_flush,
  input  wire         head_upper,
  input  wire [127:0] head_data,
  output wire         head_advance,

  // Window bookkeeping
  output wire [2:0]   area_ready,
  output wire [2:0]   area_drain,
  output wire [2:0]   area_last,
  output wire [2:0]   area_gen,
  output wire [2:0]   area_warm_area,
  output wire [1:0]   warm_gen,
  output wire         empty,

  // Slot
  input  wire         slot_active,
  input  wire [5:0]   slot_cycle,
  input  wire         forward_on,
  input  wire         backward_on,
  input  wire         warm_on,
  input  wire [1:0]   forward_area,
  input  wire [1:0]   backward_area,
  input  wire         warm_area,

  // Read words
  output wire [63:0]  read_data,
  output wire         forward_word,
  output wire         backward_word,
  output wire         warm_word,
  output wire [3:0]   word_index
);

  // Write side
  reg [1:0] fill_area;
  reg [2:0] fill_beat;
  reg [1:0] newest_area;
  reg       warm_fill_area;
  reg [1:0] warm_fill_beat;

  reg [2:0] area_busy;
  reg [2:0] area_full;
  reg [2:0] area_last_frame;
  reg [2:0] area_generation;
  reg [2:0] area_warm_done;
  reg [2:0] area_warm_index;
  reg [2:0] area_drained;
  reg [1:0] warm_busy;
  reg [1:0] warm_generation;

  // A window's first beat waits until its area has been read by the
  // backward pass, a warm-up beat until its area has been read by the
  // warm-up pass.
  wire main_blocked = fill_beat == 3'd0 && !head_upper && area_busy[fill_area];
  wire warm_blocked = warm_fill_beat == 2'd0 && !head_upper && warm_busy[warm_fill_area];
  wire write_beat = head_valid && !head_flush && !(head_warm ? warm_blocked : main_blocked);
  wire take_flush = head_valid && head_flush;

  assign head_advance = write_beat || take_flush;

  wire [5:0] main_address = {fill_area, fill_beat, head_upper};
  wire [5:0] warm_address = {2'b11, warm_fill_area, warm_fill_beat, head_upper};
  wire [5:0] write_address = head_warm ? warm_address : main_address;
  wire [63:0] write_data = head_upper ? head_data[127:64] : head_data[63:0];

  wire main_start = write_beat && !head_warm && fill_beat == 3'd0 && !head_upper;
  wire main_done = write_beat && !head_warm && fill_beat == 3'd7 && head_upper;
  wire warm_start = write_beat && head_warm && warm_fill_beat == 2'd0 && !head_upper;
  wire warm_done = write_beat && head_warm && warm_fill_beat == 2'd3 && head_upper;

  // Tags of the head beat
  wire frame_end = head_data[15];
  wire generation = head_data[46];

  // Release after the last read of an area
  wire release_main = slot_active && backward_on && slot_cycle == 6'd61;
  wire release_warm = slot_active && warm_on && slot_cycle == 6'd30;

  always @(posedge clk) begin
    if (reset) begin
      fill_area <= 2'd0;
      fill_beat <= 3'd0;
      newest_area <= 2'd0;
      warm_fill_area <= 1'b0;
      warm_fill_beat <= 2'd0;
    end else begin
      if (write_beat && !head_warm && head_upper) begin
        fill_beat <= fill_beat + 3'd1;
      end
      if (main_done) begin
        fill_area <= fill_area == 2'd2 ? 2'd0 : fill_area + 2'd1;
        newest_area <= fill_area;
      end
      if (write_beat && head_warm && head_upper) begin
        warm_fill_beat <= warm_fill_beat + 2'd1;
      end
      if (warm_done) begin
        warm_fill_area <= !warm_fill_area;
      end
    end
  end

  genvar area;
  generate
    for (area = 0; area < 3; area = area + 1) begin : main_area
      always @(posedge clk) begin
        if (reset) begin
          area_busy[area] <= 1'b0;
          area_full[area] <= 1'b0;
          area_last_frame[area] <= 1'b0;
          area_generation[area] <= 1'b0;
          area_warm_done[area] <= 1'b0;
          area_warm_index[area] <= 1'b0;
          area_drained[area] <= 1'b0;
        end else if (release_main && backward_area == area) begin
          area_busy[area] <= 1'b0;
          area_full[area] <= 1'b0;
          area_warm_done[area] <= 1'b0;
          area_drained[area] <= 1'b0;
        end else begin
          if (main_start && fill_area == area) begin
            area_busy[area] <= 1'b1;
          end
          if (main_done && fill_area == area) begin
            area_full[area] <= 1'b1;
            area_last_frame[area] <= frame_end;
            area_generation[area] <= generation;
          end
          if (warm_done && newest_area == area) begin
            area_warm_done[area] <= 1'b1;
            area_warm_index[area] <= warm_fill_area;
          end
          // A frame-end marker drains every window received before it
          if (take_flush && area_full[area]) begin
            area_drained[area] <= 1'b1;
          end
        end
      end
    end

    for (area = 0; area < 2; area = area + 1) begin : warm_up_area
      always @(posedge clk) begin
        if (reset) begin
          warm_busy[area] <= 1'b0;
          warm_generation[area] <= 1'b0;
        end else if (release_warm && warm_area == area) begin
          warm_busy[area] <= 1'b0;
        end else begin
          if (warm_start && warm_fill_area == area) begin
            warm_busy[area] <= 1'b1;
          end
          if (warm_done && warm_fill_area == area) begin
            warm_generation[area] <= generation;
          end
        end
      end
    end
  endgenerate

  assign area_ready = area_full & (area_last_frame | area_warm_done);
  assign area_drain = area_drained;
  assign area_last = area_last_frame;
  assign area_gen = area_generation;
  assign area_warm_area = area_warm_index;
  assign warm_gen = warm_generation;
  assign empty = area_busy == 3'd0 && warm_busy == 2'd0;

  // Read rotation
  wire [1:0] phase = slot_cycle[1:0];
  assign word_index = slot_cycle[5:2];

  wire forward_read = slot_active && forward_on && phase == 2'd0;
  wire backward_read = slot_active && backward_on && phase == 2'd1;
  wire warm_read = slot_active && warm_on && phase == 2'd2 && !word_index[3];

  wire       read_enable = forward_read || backward_read || warm_read;
  wire [5:0] read_address = forward_read ? {forward_area, word_index}
                          : backward_read ? {backward_area, ~word_index}
                          : {2'b11, warm_area, ~word_index[2:0]};

  // Word arrival, one cycle after the read
  assign forward_word = slot_active && forward_on && phase == 2'd1;
  assign backward_word = slot_active && backward_on && phase == 2'd2;
  assign warm_word = slot_active && warm_on && phase == 2'd3 && !word_index[3];

  bcjr_ram_64x64 u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_enable),
    .read_addr  (read_address),
    .read_data  (read_data),
    .write_en   (write_beat),
    .write_addr (write_address),
    .write_data (write_data)
  );

endmodule
