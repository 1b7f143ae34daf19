// Register file: AHB-Lite slave on the fabric clock, fabric side of the
// configuration crossing, and the status synchronizers.
// Transfers complete with zero wait states. While the fabric side is in
// reset a small stage without reset answers every transfer with the
// two-cycle ERROR response. A commit copies SCALE and the taps into the held
// set, which has no reset, and sends it with a four-phase request. After a
// core reset the core raises need and gets the held set again unchanged.
module bcjr_regfile (
  input  wire        clk,
  input  wire        rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        ahb_hready,
  output reg  [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,

  output reg         request,
  input  wire        acknowledge,
  input  wire        need,
  output reg  [7:0]  held_scale,
  output reg  [31:0] held_taps,

  input  wire        core_reset,
  input  wire        core_idle,
  input  wire        overflow,
  input  wire        error_toggle,
  input  wire [1:0]  pass,
  input  wire [7:0]  frames_gray
);

  // Error response while in reset. These two flops have no reset, because
  // they must answer while the rest of the register file is held.
  wire select = ahb_hsel & ahb_htrans[1] & ahb_hready;
  reg  error_first;
  reg  error_second;

  always @(posedge clk) begin
    error_first <= select & ~rst_n;
    error_second <= error_first;
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // Address phase
  wire wide = ahb_hsize[2] | ahb_hsize[1];
  wire lane0 = wide | (ahb_hsize[0] ? ~ahb_haddr[1] : (ahb_haddr[1:0] == 2'd0));
  wire lane1 = wide | (ahb_hsize[0] ? ~ahb_haddr[1] : (ahb_haddr[1:0] == 2'd1));

  reg       data_write;
  reg [1:0] data_lanes;
  reg [3:0] data_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      data_write <= 1'b0;
      data_lanes <= 2'd0;
      data_index <= 4'd0;
    end else begin
      data_write <= select & ahb_hwrite;
      if (select) begin
        data_lanes <= {lane1, lane0};
        data_index <= ahb_haddr[5:2];
      end
    end
  end

  // Data phase writes
  wire write_byte0 = data_write & data_lanes[0];
  wire write_byte1 = data_write & data_lanes[1];
  wire commit_write = write_byte0 & (data_index == 4'd0) & ahb_hwdata[0];
  wire error_clear = write_byte1 & (data_index == 4'd1) & ahb_hwdata[8];

  reg [7:0] scale;
  reg [7:0] tap1;
  reg [7:0] tap2;
  reg [7:0] tap3;
  reg [7:0] tap4;

  always @(posedge clk) begin
    if (!rst_n) begin
      scale <= 8'h10;
      tap1 <= 8'd0;
      tap2 <= 8'd0;
      tap3 <= 8'd0;
      tap4 <= 8'd0;
    end else if (write_byte0) begin
      case (data_index)
        4'd2: scale <= ahb_hwdata[7:0];
        4'd3: tap1 <= ahb_hwdata[7:0];
        4'd4: tap2 <= ahb_hwdata[7:0];
        4'd5: tap3 <= ahb_hwdata[7:0];
        4'd6: tap4 <= ahb_hwdata[7:0];
        default: ;
      endcase
    end
  end

  // Configuration handshake. The held set is copied from the registers
  // whenever the core cannot be sampling it (no request, or the request
  // already acknowledged) and is sent when the handshake is idle. A reset
  // queues an automatic commit of the reset values, which copies only once
  // the reset is released: the reset drops the request before the core has
  // acknowledged it, and the core can still capture for a few cycles on its
  // synchronized copy.
  wire acknowledge_sync;
  wire need_sync;

  bcjr_sync u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  bcjr_sync u_sync_need (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (need),
    .q     (need_sync)
  );

  reg auto_due;
  reg commit_due;
  reg send_due;
  reg commit_queued;
  reg commit_sent;

  wire handshake_idle = ~request & ~acknowledge_sync;
  wire taken = request & acknowledge_sync;
  wire copy = rst_n & (auto_due | commit_due) & (~request | acknowledge_sync);
  wire launch = handshake_idle & (copy | send_due | need_sync);

  always @(posedge clk) begin
    if (copy) begin
      held_scale <= scale;
      held_taps <= {tap4, tap3, tap2, tap1};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      auto_due <= 1'b1;
      commit_due <= 1'b0;
      send_due <= 1'b0;
      commit_queued <= 1'b0;
      commit_sent <= 1'b0;
    end else begin
      request <= launch | (request & ~acknowledge_sync);
      auto_due <= auto_due & ~copy;
      commit_due <= commit_write | (commit_due & ~copy);
      send_due <= (send_due | copy) & ~launch;
      if (launch) begin
        commit_queued <= 1'b0;
        commit_sent <= copy ? commit_due : commit_queued;
      end else begin
        if (copy) begin
          commit_queued <= commit_due;
        end
        if (taken) begin
          commit_sent <= 1'b0;
        end
      end
    end
  end

  wire pending = commit_due | commit_queued | commit_sent;

  // Status synchronizers
  wire core_reset_sync;
  wire core_idle_sync;
  wire overflow_sync;
  wire [1:0] pass_sync;
  wire [7:0] frames_sync;

  bcjr_sync u_sync_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  bcjr_sync u_sync_idle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_idle),
    .q     (core_idle_sync)
  );

  bcjr_sync u_sync_overflow (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow),
    .q     (overflow_sync)
  );

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : gen_sync_pass
      bcjr_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pass[bit_index]),
        .q     (pass_sync[bit_index])
      );
    end
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : gen_sync_frames
      bcjr_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frames_gray[bit_index]),
        .q     (frames_sync[bit_index])
      );
    end
  endgenerate

  // The two pass bits may resolve in different cycles, so a value is taken
  // only once it has read the same in two cycles running.
  reg [1:0] pass_last;
  reg [1:0] pass_stable;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_last <= 2'd0;
      pass_stable <= 2'd0;
    end else begin
      pass_last <= pass_sync;
      if (pass_sync == pass_last) begin
        pass_stable <= pass_sync;
      end
    end
  end

  // Gray to binary
  wire [7:0] frames;

  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : gen_frames
      assign frames[bit_index] = ^frames_sync[7:bit_index];
    end
  endgenerate

  // Format error. The toggle path has no reset so that a fabric reset
  // raises no false error, and it is one flop longer than the core_reset
  // path so that the toggle's return to 0 in a core reset is always masked.
  wire error_sync;
  reg  error_delayed;
  reg  error_last;
  reg  format_error;

  bcjr_sync u_sync_error (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (error_toggle),
    .q     (error_sync)
  );

  always @(posedge clk) begin
    error_delayed <= error_sync;
    error_last <= error_delayed;
  end

  wire error_event = (error_delayed ^ error_last) & ~core_reset_sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      format_error <= 1'b0;
    end else begin
      format_error <= error_event | (format_error & ~error_clear);
    end
  end

  // Read data
  always @(*) begin
    case (data_index)
      4'd1: ahb_hrdata = {22'd0, overflow_sync, format_error, 2'd0, pass_stable, 1'b0, core_idle_sync, core_reset_sync, pending};
      4'd2: ahb_hrdata = {24'd0, scale};
      4'd3: ahb_hrdata = {24'd0, tap1};
      4'd4: ahb_hrdata = {24'd0, tap2};
      4'd5: ahb_hrdata = {24'd0, tap3};
      4'd6: ahb_hrdata = {24'd0, tap4};
      4'd7: ahb_hrdata = {24'd0, frames};
      default: ahb_hrdata = 32'd0;
    endcase
  end

endmodule
