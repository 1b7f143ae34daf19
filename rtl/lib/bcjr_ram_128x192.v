// Forward metric store memory: three 128 x 64 register file macros side by side
module bcjr_ram_128x192 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         read_en,
  input  wire [6:0]   read_addr,
  output wire [191:0] read_data,
  input  wire         write_en,
  input  wire [6:0]   write_addr,
  input  wire [191:0] write_data
);

  wire read_enable;
  wire write_enable;

  // Enables are held off in shift so that the macros keep their contents.
  assign read_enable = read_en & ~scan_en;
  assign write_enable = write_en & ~scan_en;

  fakeregfile_128x64 u_macro0 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data[63:0]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_macro1 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data[127:64]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_macro2 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data[191:128]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
