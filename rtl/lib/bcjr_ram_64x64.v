// Sample buffer memory: one 64 x 64 register file macro
module bcjr_ram_64x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_en,
  input  wire [5:0]  read_addr,
  output wire [63:0] read_data,
  input  wire        write_en,
  input  wire [5:0]  write_addr,
  input  wire [63:0] write_data
);

  // Enables are held off in shift so that the macro keeps its contents.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en & ~scan_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en & ~scan_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
