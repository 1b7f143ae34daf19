// Two configuration sets, each a channel scale and c*isi(s) for the states
// with a clear top bit. A load is registered at the port and takes three
// more cycles: tap pair sums, products with the scale, then the signed sum
// of the two pair products for each state. The pairing assumes 8 or 16
// states.
module bcjr_config_sets #(
  parameter STATES = 16
) (
  input  wire                       clk,
  input  wire                       reset,
  input  wire                       cfg_valid,
  input  wire                       cfg_set,
  input  wire [7:0]                 cfg_scale,
  input  wire [31:0]                cfg_taps,
  output wire [15:0]                scales,
  output wire [2*18*(STATES/2)-1:0] products
);

  localparam HALF = STATES / 2;
  localparam MEMORY = $clog2(STATES);

  // Port register
  reg        load_valid;
  reg        load_set;
  reg [7:0]  load_scale;
  reg [31:0] load_taps;

  always @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= cfg_valid;
    end
  end

  always @(posedge clk) begin
    load_set <= cfg_set;
    load_scale <= cfg_scale;
    load_taps <= cfg_taps;
  end

  // Tap pair sums
  // The first pair holds g[1] and g[2]. The second holds the top tap g[M],
  // whose symbol is +1 for every stored state, and g[3] when M is 4.
  wire [8:0] tap1 = {load_taps[7], load_taps[7:0]};
  wire [8:0] tap2 = {load_taps[15], load_taps[15:8]};
  wire [8:0] tap_top = MEMORY == 4 ? {load_taps[31], load_taps[31:24]} : {load_taps[23], load_taps[23:16]};
  wire [8:0] tap_third = MEMORY == 4 ? {load_taps[23], load_taps[23:16]} : 9'd0;

  reg       sum_valid;
  reg       sum_set;
  reg [7:0] sum_scale;
  reg [8:0] low_plus;
  reg [8:0] low_minus;
  reg [8:0] high_plus;
  reg [8:0] high_minus;

  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= load_valid;
    end
  end

  always @(posedge clk) begin
    sum_set <= load_set;
    sum_scale <= load_scale;
    low_plus <= tap1 + tap2;
    low_minus <= tap1 - tap2;
    high_plus <= tap_top + tap_third;
    high_minus <= tap_top - tap_third;
  end

  // Pair products
  reg        product_valid;
  reg        product_set;
  reg [7:0]  product_scale;
  reg [16:0] low_plus_product;
  reg [16:0] low_minus_product;
  reg [16:0] high_plus_product;
  reg [16:0] high_minus_product;

  wire signed [9:0] scale_signed = {2'b00, sum_scale};

  always @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
    end
  end

  always @(posedge clk) begin
    product_set <= sum_set;
    product_scale <= sum_scale;
    low_plus_product <= scale_signed * $signed(low_plus);
    low_minus_product <= scale_signed * $signed(low_minus);
    high_plus_product <= scale_signed * $signed(high_plus);
    high_minus_product <= scale_signed * $signed(high_minus);
  end

  // Set registers
  wire [18*HALF-1:0] totals;

  genvar state;
  generate
    for (state = 0; state < HALF; state = state + 1) begin : state_product
      // Bits 0 and 1 of the state give the symbols of g[1] and g[2], bit 2
      // that of g[3] when M is 4.
      localparam [0:0] SYMBOL1_NEGATIVE = (state % 2) == 1;
      localparam [0:0] PAIR_MINUS = (state % 2) != ((state / 2) % 2);
      localparam [0:0] THIRD_NEGATIVE = MEMORY == 4 && (state / 4) % 2 == 1;

      wire [16:0] low = PAIR_MINUS ? low_minus_product : low_plus_product;
      wire [16:0] high = THIRD_NEGATIVE ? high_minus_product : high_plus_product;
      wire [17:0] low_wide = {low[16], low};
      wire [17:0] high_wide = {high[16], high};

      assign totals[18*state +: 18] = SYMBOL1_NEGATIVE ? high_wide - low_wide : high_wide + low_wide;
    end
  endgenerate

  reg [7:0]         set0_scale;
  reg [7:0]         set1_scale;
  reg [18*HALF-1:0] set0_products;
  reg [18*HALF-1:0] set1_products;

  always @(posedge clk) begin
    if (product_valid && !product_set) begin
      set0_scale <= product_scale;
      set0_products <= totals;
    end
    if (product_valid && product_set) begin
      set1_scale <= product_scale;
      set1_products <= totals;
    end
  end

  assign scales = {set1_scale, set0_scale};
  assign products = {set1_products, set0_products};

endmodule
