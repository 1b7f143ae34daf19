// Distributor: deals sample beats from the port to the partitions.
// Window w goes to partition w mod 6, and its first four beats go in the
// same transfer to partition (w-1) mod 6 as warm-up, except in the first
// window of a frame. A frame-end marker to all six follows the last beat of
// a frame as a transfer of its own. Every transfer waits until each
// partition it goes to holds an input credit, and the first beat of a frame
// waits while a configuration set taken by the core is not yet loaded.
module bcjr_distributor (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         head_valid,
  // Tag bit 4 (bit 46) is replaced by the generation and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         head_take,
  input  wire         head_second,

  input  wire         config_hold,
  input  wire         next_gen,
  output wire         first_waiting,

  output reg  [127:0] spine_data,
  output reg  [5:0]   spine_valid,
  output reg  [5:0]   spine_warm,
  output reg  [5:0]   spine_flush,
  input  wire [5:0]   part_credit,

  output reg          window_started,
  output reg          frame_started,
  output reg          window_dealt,
  output reg          window_gen,
  output reg          window_last,

  output reg  [1:0]   pass,
  output reg          error_toggle,
  output wire         empty
);

  reg [5:0] window_part;
  reg [2:0] beat;
  reg       frame_open;
  reg       window_warm;
  reg       frame_gen;
  reg       marker_due;
  reg [3:0] credit0;
  reg [3:0] credit1;
  reg [3:0] credit2;
  reg [3:0] credit3;
  reg [3:0] credit4;
  reg [3:0] credit5;

  // Tags of the head beat
  wire tag_start = head_data[14];
  wire tag_end = head_data[15];
  wire [1:0] tag_pass = head_data[31:30];

  // Destinations
  wire [5:0] previous_part = {window_part[0], window_part[5:1]};
  wire first_beat = (beat == 3'd0);
  wire last_beat = (beat == 3'd7);
  wire frame_first = ~frame_open;
  wire warm = first_beat ? frame_open : (window_warm & ~beat[2]);
  wire frame_end = last_beat & tag_end;
  wire beat_gen = frame_first ? next_gen : frame_gen;

  // Credits
  wire [5:0] credit_free;

  assign credit_free[0] = |credit0;
  assign credit_free[1] = |credit1;
  assign credit_free[2] = |credit2;
  assign credit_free[3] = |credit3;
  assign credit_free[4] = |credit4;
  assign credit_free[5] = |credit5;

  wire own_free = |(window_part & credit_free);
  wire warm_free = |(previous_part & credit_free);

  // Transfer decision
  wire beat_go = head_valid & ~marker_due & own_free & (warm_free | ~warm) & ~(frame_first & config_hold);
  wire marker_go = marker_due & (&credit_free);
  wire [5:0] warm_send = (beat_go & warm) ? previous_part : 6'd0;
  wire [5:0] beat_send = beat_go ? (window_part | warm_send) : 6'd0;
  wire [5:0] send = beat_send | {6{marker_go}};

  assign head_take = beat_go;

  // A frame's first beat is still in the port strip, either at the head or
  // behind the last beat of the previous frame.
  assign first_waiting = (head_valid & frame_first) | (head_second & frame_end);

  // Spine register
  always @(posedge clk) begin
    spine_data <= {head_data[127:47], beat_gen, head_data[45:0]};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 6'd0;
      spine_warm <= 6'd0;
      spine_flush <= 6'd0;
    end else begin
      spine_valid <= send;
      spine_warm <= warm_send;
      spine_flush <= {6{marker_go}};
    end
  end

  // Window and frame position
  always @(posedge clk) begin
    if (!rst_n) begin
      window_part <= 6'b000001;
      beat <= 3'd0;
      frame_open <= 1'b0;
      window_warm <= 1'b0;
      frame_gen <= 1'b0;
      marker_due <= 1'b0;
    end else begin
      if (beat_go) begin
        beat <= beat + 3'd1;
        frame_open <= ~frame_end;
        marker_due <= frame_end;
        if (first_beat) begin
          window_warm <= frame_open;
        end
        if (last_beat) begin
          window_part <= {window_part[4:0], window_part[5]};
        end
        if (frame_first) begin
          frame_gen <= next_gen;
        end
      end
      if (marker_go) begin
        marker_due <= 1'b0;
      end
    end
  end

  // Credit counters
  always @(posedge clk) begin
    if (!rst_n) begin
      credit0 <= 4'd8;
      credit1 <= 4'd8;
      credit2 <= 4'd8;
      credit3 <= 4'd8;
      credit4 <= 4'd8;
      credit5 <= 4'd8;
    end else begin
      credit0 <= credit0 + {3'd0, part_credit[0]} - {3'd0, send[0]};
      credit1 <= credit1 + {3'd0, part_credit[1]} - {3'd0, send[1]};
      credit2 <= credit2 + {3'd0, part_credit[2]} - {3'd0, send[2]};
      credit3 <= credit3 + {3'd0, part_credit[3]} - {3'd0, send[3]};
      credit4 <= credit4 + {3'd0, part_credit[4]} - {3'd0, send[4]};
      credit5 <= credit5 + {3'd0, part_credit[5]} - {3'd0, send[5]};
    end
  end

  // Events for the configuration logic and the collector
  always @(posedge clk) begin
    if (!rst_n) begin
      window_started <= 1'b0;
      frame_started <= 1'b0;
      window_dealt <= 1'b0;
    end else begin
      window_started <= beat_go & first_beat;
      frame_started <= beat_go & frame_first;
      window_dealt <= beat_go & last_beat;
    end
  end

  always @(posedge clk) begin
    window_gen <= beat_gen;
    window_last <= tag_end;
  end

  // Pass number and tag errors
  wire tag_error = (tag_end & ~last_beat) | (tag_start & frame_open) | (~tag_start & frame_first);

  // A tag error crosses to the register file as a flip of error_toggle,
  // which clk_fabric samples. Two flips inside one fabric period would
  // cancel, so flips are kept three core cycles apart, and an error that
  // comes sooner waits and is merged into the next flip.
  reg       error_pending;
  reg [1:0] error_spacing;
  wire error_now = beat_go & tag_error;
  wire error_flip = (error_now | error_pending) & (error_spacing == 2'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      pass <= 2'd0;
      error_toggle <= 1'b0;
      error_pending <= 1'b0;
      error_spacing <= 2'd0;
    end else begin
      if (beat_go & frame_first) begin
        pass <= tag_pass;
      end
      error_toggle <= error_toggle ^ error_flip;
      error_pending <= (error_pending | error_now) & ~error_flip;
      if (error_flip) begin
        error_spacing <= 2'd2;
      end else if (error_spacing != 2'd0) begin
        error_spacing <= error_spacing - 2'd1;
      end
    end
  end

  assign empty = ~marker_due & ~(|spine_valid);

endmodule
