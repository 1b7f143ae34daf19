// Slot sequencer. A slot is 64 cycles and starts only at a slot boundary,
// or in any cycle while no slot runs. A full slot runs the forward and
// warm-up passes on the next window and the backward pass on the window
// forwarded in the previous slot. A backward-only slot drains a window after
// a frame-end marker, and a forward-only slot starts when no backward pass
// is pending. Slot parity picks the metric store and reorder banks.
module bcjr_slot_control (
  input  wire       clk,
  input  wire       reset,

  // Window bookkeeping
  input  wire [2:0] area_ready,
  input  wire [2:0] area_drain,
  input  wire [2:0] area_last,
  input  wire [2:0] area_gen,
  input  wire [2:0] area_warm_area,
  input  wire [1:0] warm_gen,

  // Reorder banks
  input  wire [1:0] bank_free,
  output wire       reserve,
  output wire       reserve_bank,

  // Current slot
  output reg        slot_active,
  output reg  [5:0] slot_cycle,
  output reg        slot_parity,
  output reg        forward_on,
  output reg        backward_on,
  output reg        warm_on,
  output reg  [1:0] forward_area,
  output reg  [1:0] backward_area,
  output reg        warm_area,
  output reg        forward_gen,
  output reg        backward_gen,
  output reg        warm_up_gen,
  output reg        backward_last
);

  reg       pending;
  reg [1:0] pending_area;
  reg [1:0] next_area;

  // Start rules
  wire boundary = !slot_active || slot_cycle == 6'd63;
  wire next_ready = area_ready[next_area];
  wire bank_ready = bank_free[!slot_parity];
  wire start_full = pending && next_ready && bank_ready;
  wire start_drain = pending && !next_ready && area_drain[pending_area] && bank_ready;
  wire start_forward = !pending && next_ready;
  wire start = boundary && (start_full || start_drain || start_forward);
  wire forward_next = start_full || start_forward;
  wire next_warm_area = area_warm_area[next_area];

  assign reserve = start && pending;
  assign reserve_bank = !slot_parity;

  always @(posedge clk) begin
    if (reset) begin
      slot_active <= 1'b0;
      slot_cycle <= 6'd0;
      slot_parity <= 1'b0;
      forward_on <= 1'b0;
      backward_on <= 1'b0;
      warm_on <= 1'b0;
      forward_area <= 2'd0;
      backward_area <= 2'd0;
      warm_area <= 1'b0;
      forward_gen <= 1'b0;
      backward_gen <= 1'b0;
      warm_up_gen <= 1'b0;
      backward_last <= 1'b0;
      pending <= 1'b0;
      pending_area <= 2'd0;
      next_area <= 2'd0;
    end else if (start) begin
      slot_active <= 1'b1;
      slot_cycle <= 6'd0;
      slot_parity <= !slot_parity;
      forward_on <= forward_next;
      backward_on <= pending;
      warm_on <= forward_next && !area_last[next_area];
      forward_area <= next_area;
      backward_area <= pending_area;
      warm_area <= next_warm_area;
      forward_gen <= area_gen[next_area];
      backward_gen <= area_gen[pending_area];
      warm_up_gen <= warm_gen[next_warm_area];
      backward_last <= area_last[pending_area];
      pending <= forward_next;
      if (forward_next) begin
        pending_area <= next_area;
        next_area <= next_area == 2'd2 ? 2'd0 : next_area + 2'd1;
      end
    end else if (slot_active) begin
      slot_cycle <= slot_cycle + 6'd1;
      if (slot_cycle == 6'd63) begin
        slot_active <= 1'b0;
      end
    end
  end

endmodule
