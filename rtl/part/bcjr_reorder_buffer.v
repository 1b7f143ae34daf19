// Reorder buffer: two banks of 64 LLRs in flops. A backward pass reserves
// its bank at the slot start and fills it from step 63 down to step 0. Full
// banks leave in the order they were filled, as eight beats of eight LLRs,
// one beat a cycle while the collector has credit for it.
module bcjr_reorder_buffer (
  input  wire        clk,
  input  wire        reset,
  input  wire        reserve,
  input  wire        reserve_bank,
  output wire [1:0]  bank_free,
  input  wire        write_valid,
  input  wire        write_bank,
  input  wire [5:0]  write_step,
  input  wire [7:0]  write_value,
  input  wire        out_credit,
  output reg         out_valid,
  output reg  [63:0] out_data,
  output wire        empty
);

  // Storage, entry {bank, step}
  reg [7:0] entry [0:127];

  always @(posedge clk) begin
    if (write_valid) begin
      entry[{write_bank, write_step}] <= write_value;
    end
  end

  // Bank order and credits
  reg [1:0] bank_busy;
  reg [1:0] full_count;
  reg       head_bank;
  reg [2:0] beat;
  reg [2:0] credits;
  reg       credit_return;

  wire bank_done = write_valid && write_step == 6'd0;
  wire send = full_count != 2'd0 && credits != 3'd0;
  wire send_last = send && beat == 3'd7;

  always @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= out_credit;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      bank_busy <= 2'b00;
      full_count <= 2'd0;
      head_bank <= 1'b0;
      beat <= 3'd0;
      credits <= 3'd4;
      out_valid <= 1'b0;
    end else begin
      if (reserve) begin
        bank_busy[reserve_bank] <= 1'b1;
      end
      if (send_last) begin
        bank_busy[head_bank] <= 1'b0;
      end

      if (bank_done && !send_last) begin
        full_count <= full_count + 2'd1;
      end else if (send_last && !bank_done) begin
        full_count <= full_count - 2'd1;
      end

      if (send_last) begin
        head_bank <= !head_bank;
      end else if (bank_done && full_count == 2'd0) begin
        head_bank <= write_bank;
      end

      if (send) begin
        beat <= beat + 3'd1;
      end

      if (send && !credit_return) begin
        credits <= credits - 3'd1;
      end else if (credit_return && !send) begin
        credits <= credits + 3'd1;
      end

      out_valid <= send;
    end
  end

  // Output beat, oldest step in the low byte
  wire [63:0] beat_data;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : beat_lane
      localparam [2:0] LANE = lane;

      assign beat_data[8*lane +: 8] = entry[{head_bank, beat, LANE}];
    end
  endgenerate

  always @(posedge clk) begin
    if (send) begin
      out_data <= beat_data;
    end
  end

  assign bank_free = ~bank_busy;
  assign empty = bank_busy == 2'b00;

endmodule
