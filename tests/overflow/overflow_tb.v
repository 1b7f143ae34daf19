// STATUS.overflow after a real input queue overflow, and its clearing by a core reset
`timescale 1ns/1ps
module overflow_tb;

  reg clk_core = 1'b0;
  reg clk_fabric = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_fabric_n = 1'b0;
  reg smp_valid = 1'b0;
  reg [127:0] smp_data = 128'd0;
  reg llr_ready = 1'b1;
  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [31:0] ahb_hwdata = 32'd0;
  wire smp_ready;
  wire llr_valid;
  wire [63:0] llr_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [175:0] scan_out;
  wire scan_phase;

  always #0.5555 clk_core = ~clk_core;
  always #1.0 clk_fabric = ~clk_fabric;

  bcjr_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (176'd0),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

  localparam [11:0] CTRL = 12'h000;
  localparam [11:0] STATUS = 12'h004;

  // Case files
  reg [31:0] counts [0:2];
  reg [63:0] frames [0:0];
  reg [127:0] beats [0:95];
  reg [63:0] expected [0:95];
  initial begin
    $readmemh("tests/cases/single_frame/count.hex", counts);
    $readmemh("tests/cases/single_frame/frames.hex", frames);
    $readmemh("tests/cases/single_frame/beats.hex", beats);
    $readmemh("tests/cases/single_frame/llr.hex", expected);
  end

  integer failures = 0;

  task fail(input [8*72-1:0] what);
    begin
      if (failures < 10) $display("OVERFLOW FAIL at %0t: %0s", $time, what);
      failures = failures + 1;
    end
  endtask

  // LLR beats against the model
  integer received = 0;
  always @(posedge clk_core) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      if (received >= 96 || llr_data !== expected[received]) begin
        if (failures < 10) $display("OVERFLOW FAIL: LLR beat %0d is %h, expected %h", received, llr_data, expected[received]);
        failures = failures + 1;
      end
      received = received + 1;
    end
  end

  // Bus transfers, one at a time, every one OKAY with no wait state
  task bus_transfer(input write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    begin
      @(negedge clk_fabric);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = address;
      @(negedge clk_fabric);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      @(posedge clk_fabric);
      read_data = ahb_hrdata;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("a transfer did not get OKAY");
    end
  endtask

  reg [31:0] unused;
  reg [31:0] status;

  task bus_write(input [11:0] address, input [31:0] data);
    bus_transfer(1'b1, address, data, unused);
  endtask

  task bus_read(input [11:0] address, output [31:0] data);
    bus_transfer(1'b0, address, 32'd0, data);
  endtask

  task expect_overflow(input value, input [8*72-1:0] what);
    begin
      bus_read(STATUS, status);
      if (status[9] !== value) begin
        $display("OVERFLOW FAIL at %0t: STATUS reads %h, overflow %b expected %b", $time, status, status[9], value);
        fail(what);
      end
    end
  endtask

  task wait_overflow(input value, input [8*72-1:0] what);
    integer reads;
    begin
      status = 32'd0;
      status[9] = ~value;
      reads = 0;
      while (status[9] !== value && reads < 6) begin
        bus_read(STATUS, status);
        reads = reads + 1;
      end
      if (status[9] !== value) fail(what);
    end
  endtask

  // One frame from the case, all of its LLR beats back
  task send_frame;
    integer beat;
    integer cycles;
    begin
      received = 0;
      for (beat = 0; beat < counts[1]; beat = beat + 1) begin
        @(negedge clk_core);
        smp_valid = 1'b1;
        smp_data = beats[beat];
        @(posedge clk_core);
        cycles = 0;
        while (smp_ready !== 1'b1 && cycles < 2000) begin
          @(posedge clk_core);
          cycles = cycles + 1;
        end
      end
      @(negedge clk_core);
      smp_valid = 1'b0;
      cycles = 0;
      while (received < counts[2] && cycles < 5000) begin
        @(posedge clk_core);
        cycles = cycles + 1;
      end
      repeat (100) @(posedge clk_core);
      if (received != counts[2]) begin
        $display("OVERFLOW FAIL: %0d of %0d LLR beats", received, counts[2]);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    // Power-up and configuration
    repeat (20) @(posedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    bus_write(12'h008, frames[0][7:0]);
    bus_write(12'h00c, frames[0][15:8]);
    bus_write(12'h010, frames[0][23:16]);
    bus_write(12'h014, frames[0][31:24]);
    bus_write(12'h018, frames[0][39:32]);
    bus_write(CTRL, 32'h1);
    status = 32'h1;
    while (status[0] === 1'b1) bus_read(STATUS, status);

    // Clear with normal traffic
    send_frame;
    expect_overflow(1'b0, "STATUS.overflow not 0 before the fault");

    // Queue overflow. The partition's input valid is held high for more
    // transfers than its queue can take with the LLR port stalled, as a
    // broken credit count in the top would send them.
    llr_ready = 1'b0;
    @(posedge clk_core);
    #0.3;
    force dut.u_part3.in_valid = 1'b1;
    repeat (40) @(posedge clk_core);
    #0.3;
    release dut.u_part3.in_valid;

    // Set, and held
    wait_overflow(1'b1, "STATUS.overflow not set within 6 reads of the fault");
    repeat (8) expect_overflow(1'b1, "STATUS.overflow not held until a core reset");
    bus_write(STATUS, 32'h200);
    expect_overflow(1'b1, "STATUS.overflow not held after a write of 1");

    // A core reset clears it
    @(negedge clk_core);
    rst_core_n = 1'b0;
    llr_ready = 1'b1;
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    wait_overflow(1'b0, "STATUS.overflow not cleared within 6 reads of the core reset");

    // The block works again
    send_frame;
    expect_overflow(1'b0, "STATUS.overflow not 0 after the frame that follows the core reset");

    if (failures == 0) $display("OVERFLOW PASS: set by a queue overflow, held, cleared by a core reset, %0d LLR beats equal the model's after it", received);
    else $display("OVERFLOW FAIL: %0d failures", failures);
    $finish;
  end

endmodule
