// Forward metric store with the alphas of one step in each word and the
// bank in the top address bit. The read address is registered, so a read
// requested in one cycle returns its word two cycles later.
module bcjr_metric_store #(
  parameter STATES = 16
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,
  input  wire                 write_valid,
  input  wire                 write_bank,
  input  wire [5:0]           write_step,
  input  wire [12*STATES-1:0] write_metrics,
  input  wire                 read_valid,
  input  wire                 read_bank,
  input  wire [5:0]           read_step,
  output wire [12*STATES-1:0] read_metrics
);

  reg       read_enable;
  reg [6:0] read_address;

  always @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_address <= {read_bank, read_step};
  end

  wire [191:0] write_word;
  wire [191:0] read_word;

  generate
    if (STATES == 16) begin : full_word
      assign write_word = write_metrics;
    end else begin : part_word
      assign write_word = {{192-12*STATES{1'b0}}, write_metrics};
    end
  endgenerate

  bcjr_ram_128x192 u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_enable),
    .read_addr  (read_address),
    .read_data  (read_word),
    .write_en   (write_valid),
    .write_addr ({write_bank, write_step}),
    .write_data (write_word)
  );

  assign read_metrics = read_word[12*STATES-1:0];

endmodule
