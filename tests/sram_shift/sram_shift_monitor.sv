// SRAM enables in shift at the macro pins of every partition in bcjr_tb.dut
`timescale 1ps/1ps

// One pin of a partition's four macros, the sample buffer's in the low bit
`define PART_PINS(part, pin) { \
  bcjr_tb.dut.u_part``part.u_metric_store.u_ram.u_macro2.pin, \
  bcjr_tb.dut.u_part``part.u_metric_store.u_ram.u_macro1.pin, \
  bcjr_tb.dut.u_part``part.u_metric_store.u_ram.u_macro0.pin, \
  bcjr_tb.dut.u_part``part.u_sample_buffer.u_ram.u_macro.pin }

`define ALL_PINS(pin) { \
  `PART_PINS(5, pin), `PART_PINS(4, pin), `PART_PINS(3, pin), \
  `PART_PINS(2, pin), `PART_PINS(1, pin), `PART_PINS(0, pin) }

`define HOLD_REQUESTS(part) \
  force bcjr_tb.dut.u_part``part.u_sample_buffer.u_ram.read_en = 1'b1; \
  force bcjr_tb.dut.u_part``part.u_sample_buffer.u_ram.write_en = 1'b1; \
  force bcjr_tb.dut.u_part``part.u_metric_store.u_ram.read_en = 1'b1; \
  force bcjr_tb.dut.u_part``part.u_metric_store.u_ram.write_en = 1'b1;

`define RELEASE_REQUESTS(part) \
  release bcjr_tb.dut.u_part``part.u_sample_buffer.u_ram.read_en; \
  release bcjr_tb.dut.u_part``part.u_sample_buffer.u_ram.write_en; \
  release bcjr_tb.dut.u_part``part.u_metric_store.u_ram.read_en; \
  release bcjr_tb.dut.u_part``part.u_metric_store.u_ram.write_en;

module sram_shift_monitor;

  localparam int PARTS = 6;
  localparam int MACROS = 4 * PARTS;
  localparam int MAX_ERRORS = 20;

  // Macro pins
  wire [MACROS-1:0] read_clock = `ALL_PINS(rclk);
  wire [MACROS-1:0] read_enable = `ALL_PINS(ren_in);
  wire [MACROS-1:0] write_clock = `ALL_PINS(wclk);
  wire [MACROS-1:0] write_enable = `ALL_PINS(wen_in);

  string macro_name [4] = '{
    "u_sample_buffer.u_ram.u_macro",
    "u_metric_store.u_ram.u_macro0",
    "u_metric_store.u_ram.u_macro1",
    "u_metric_store.u_ram.u_macro2"
  };

  function automatic string instance_name(int index);
    return $sformatf("dut.u_part%0d.%s", index / 4, macro_name[index % 4]);
  endfunction

  wire scan_en = bcjr_tb.scan_en;

  int errors = 0;
  int shift_cycles = 0;
  int macro_edges = 0;

  function automatic void fail(int index, string pin, string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("SRAM SHIFT ERROR: %s %s at %0d ps, %s", instance_name(index), pin, $time, message);
    end
  endfunction

  // Shift cycles
  always @(posedge bcjr_tb.scan_phase) begin
    if (scan_en) begin
      shift_cycles++;
    end
  end

  // In the RTL sim the core reset is held through shift, so every read and
  // write request is low anyway and a lost scan_en term would go unseen. We
  // drive the requests of every wrapper high in shift instead, as arbitrary
  // scan data in the request flops would, and let the scan_en term alone
  // hold the macro pins off. The enables are combinational in scan_en, so
  // we begin 1 ps after it rises and end as it falls.
  bit settled = 1'b0;

  always @(posedge scan_en) begin
    #1;
    if (scan_en) begin
      settled = 1'b1;
      for (int index = 0; index < MACROS; index++) begin
        if (read_enable[index]) fail(index, "ren_in", "high 1 ps after scan_en rose");
        if (write_enable[index]) fail(index, "wen_in", "high 1 ps after scan_en rose");
      end
      `HOLD_REQUESTS(0)
      `HOLD_REQUESTS(1)
      `HOLD_REQUESTS(2)
      `HOLD_REQUESTS(3)
      `HOLD_REQUESTS(4)
      `HOLD_REQUESTS(5)
    end
  end

  always @(negedge scan_en) begin
    if (settled) begin
      settled = 1'b0;
      `RELEASE_REQUESTS(0)
      `RELEASE_REQUESTS(1)
      `RELEASE_REQUESTS(2)
      `RELEASE_REQUESTS(3)
      `RELEASE_REQUESTS(4)
      `RELEASE_REQUESTS(5)
    end
  end

  // Enables at every macro clock edge in shift, and at any time once settled
  for (genvar index = 0; index < MACROS; index++) begin : gen_macro
    always @(posedge read_clock[index]) begin
      if (scan_en) begin
        macro_edges++;
        if (read_enable[index]) fail(index, "ren_in", "high at an rclk edge in shift");
      end
    end

    always @(posedge write_clock[index]) begin
      if (scan_en) begin
        macro_edges++;
        if (write_enable[index]) fail(index, "wen_in", "high at a wclk edge in shift");
      end
    end

    always @(posedge read_enable[index]) begin
      if (settled && scan_en) fail(index, "ren_in", "rose in shift");
    end

    always @(posedge write_enable[index]) begin
      if (settled && scan_en) fail(index, "wen_in", "rose in shift");
    end
  end

  // Verdict
  final begin
    if (errors == 0 && shift_cycles > 0 && macro_edges > 0) begin
      $display("SRAM SHIFT PASS: %0d shift cycles, %0d macro edges", shift_cycles, macro_edges);
    end else if (errors == 0) begin
      $display("SRAM SHIFT FAIL: %0d shift cycles, %0d macro edges seen", shift_cycles, macro_edges);
    end else begin
      $display("SRAM SHIFT FAIL: %0d errors, %0d shift cycles, %0d macro edges", errors, shift_cycles, macro_edges);
    end
  end

endmodule
