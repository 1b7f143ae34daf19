// Core side of the configuration crossing, and the load rule.
// A request from the register file is taken with the four-phase handshake
// and kept as the taken set. It is loaded into the free set of all six
// partitions once no window of the free generation is outstanding, and the
// next frame then runs on that generation. The distributor holds a frame's
// first beat while a taken set waits to be loaded.
module bcjr_config (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        request,
  output reg         acknowledge,
  output reg         need,
  input  wire [7:0]  held_scale,
  input  wire [31:0] held_taps,
  input  wire        first_waiting,

  input  wire        window_started,
  input  wire        frame_started,
  input  wire        window_gen,
  input  wire        window_done,
  input  wire        done_gen,

  output reg         hold,
  output wire        next_gen,
  output reg         configured,

  output reg         cfg_valid,
  output reg         cfg_set,
  output reg  [7:0]  cfg_scale,
  output reg  [31:0] cfg_taps,

  input  wire [5:0]  part_idle,
  input  wire        top_empty,
  output reg         idle
);

  // Request synchronizer and handshake
  wire request_sync;

  bcjr_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // A set is not taken while the first beat of a frame waits in the port
  // strip, because that frame was sent before the set was taken and must
  // keep the older one.
  wire capture = request_sync & ~acknowledge & ~first_waiting;

  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      need <= 1'b1;
    end else begin
      acknowledge <= capture | (acknowledge & request_sync);
      if (capture) begin
        need <= 1'b0;
      end
    end
  end

  // The held set is stable whenever the synchronized request is high, so it
  // is sampled here without its own synchronizer.
  always @(posedge clk) begin
    if (capture) begin
      cfg_scale <= held_scale;
      cfg_taps <= held_taps;
    end
  end

  // Windows outstanding per generation
  reg [5:0] outstanding0;
  reg [5:0] outstanding1;

  wire start0 = window_started & ~window_gen;
  wire start1 = window_started & window_gen;
  wire done0 = window_done & ~done_gen;
  wire done1 = window_done & done_gen;

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding0 <= 6'd0;
      outstanding1 <= 6'd0;
    end else begin
      outstanding0 <= outstanding0 + {5'd0, start0} - {5'd0, done0};
      outstanding1 <= outstanding1 + {5'd0, start1} - {5'd0, done1};
    end
  end

  // Generations
  reg current_gen;
  reg fresh;

  wire free_gen = ~current_gen;
  wire free_clear = free_gen ? (outstanding1 == 6'd0) : (outstanding0 == 6'd0);

  assign next_gen = fresh ? free_gen : current_gen;

  // Load rule. The load also waits out the cycle after a frame start,
  // because current_gen takes the new frame's generation only at that edge.
  wire load = hold & free_clear & ~frame_started;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      current_gen <= 1'b0;
      fresh <= 1'b0;
      configured <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      hold <= capture | (hold & ~load);
      if (frame_started) begin
        current_gen <= window_gen;
      end
      fresh <= load | (fresh & ~frame_started);
      configured <= configured | load;
      cfg_valid <= load;
    end
  end

  always @(posedge clk) begin
    cfg_set <= free_gen;
  end

  // Idle status
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (&part_idle) & top_empty;
    end
  end

endmodule
