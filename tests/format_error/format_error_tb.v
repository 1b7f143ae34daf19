// STATUS.format_error after one misplaced tag and after two on consecutive core cycles
`timescale 1ns/1ps
module format_error_tb;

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

  // The next rising edge of the fabric clock can be moved later while the
  // clock is low, which sets its phase against the core clock for a trial.
  real fabric_rise = 0.3;
  initial begin
    forever begin
      while ($realtime < fabric_rise - 0.0005) #(fabric_rise - $realtime);
      clk_fabric = 1'b1;
      #1.0;
      fabric_rise = fabric_rise + 2.0;
      clk_fabric = 1'b0;
    end
  end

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

  localparam [11:0] STATUS = 12'h004;

  integer failures = 0;

  task fail(input [8*96-1:0] what);
    begin
      if (failures < 10) $display("FORMAT FAIL at %0t: %0s", $time, what);
      failures = failures + 1;
    end
  endtask

  // Core clock edges
  real core_edge = 0.0;
  real core_period = 1.111;
  always @(posedge clk_core) begin
    core_period = $realtime - core_edge;
    core_edge = $realtime;
  end

  // Beats taken by the distributor, to check that a frame went on in
  // consecutive cycles
  integer takes = 0;
  real first_take = 0.0;
  real last_take = 0.0;
  always @(posedge clk_core) begin
    if (dut.head_take === 1'b1) begin
      if (takes == 0) first_take = $realtime;
      last_take = $realtime;
      takes = takes + 1;
    end
  end

  // Toggle flips, only to report the fabric phase of a case
  integer flips = 0;
  real first_flip = 0.0;
  real phase = 0.0;
  reg phase_open = 1'b0;
  always @(dut.u_distributor.error_toggle) begin
    if (flips == 0) begin
      first_flip = $realtime;
      phase_open = 1'b1;
    end
    flips = flips + 1;
  end
  always @(posedge clk_fabric) begin
    if (phase_open) begin
      phase = $realtime - first_flip;
      phase_open = 1'b0;
    end
  end

  // LLR beats
  integer received = 0;
  always @(posedge clk_core) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) received = received + 1;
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

  // Next fabric edge at offset plus 1.0 ns after the next core edge, and
  // return at that core edge
  task align_fabric(input real offset);
    real core_next;
    begin
      @(negedge clk_fabric);
      core_next = core_edge + core_period;
      if (core_next < $realtime + 0.0005) core_next = core_next + core_period;
      fabric_rise = core_next + 1.0 + offset;
      #(core_next - $realtime);
    end
  endtask

  // One window as a frame, start tag on beat 0 and end tag on beat 7 plus
  // the misplaced tags given
  integer frames_sent = 0;
  reg stalled;

  task send_frame(input [7:0] start_tags, input [7:0] end_tags);
    integer beat;
    integer cycles;
    begin
      stalled = 1'b0;
      takes = 0;
      for (beat = 0; beat < 8; beat = beat + 1) begin
        @(negedge clk_core);
        smp_valid = 1'b1;
        smp_data = {8{16'h0040 + beat[15:0]}};
        smp_data[14] = start_tags[beat] | (beat == 0);
        smp_data[15] = end_tags[beat] | (beat == 7);
        @(posedge clk_core);
        cycles = 0;
        while (smp_ready !== 1'b1 && cycles < 2000) begin
          stalled = 1'b1;
          @(posedge clk_core);
          cycles = cycles + 1;
        end
      end
      @(negedge clk_core);
      smp_valid = 1'b0;
      smp_data = 128'd0;
      frames_sent = frames_sent + 1;
    end
  endtask

  // One case: the frame at a given fabric phase, STATUS read, flag cleared
  reg [8*96-1:0] text;
  integer double_cases = 0;
  integer double_lost = 0;
  integer single_lost = 0;
  real lost_first = 9.0;
  real lost_last = 0.0;
  real kept_last = 0.0;

  task run_case(input [8*24-1:0] name, input [7:0] start_tags, input [7:0] end_tags, input integer tags, input real offset);
    begin
      align_fabric(offset);
      flips = 0;
      phase = -1.0;
      send_frame(start_tags, end_tags);
      repeat (12) @(posedge clk_fabric);

      if (stalled || takes != 8 || last_take - first_take > 7.5 * core_period) begin
        $sformat(text, "%0s: the beats did not reach the distributor in consecutive cycles", name);
        fail(text);
      end

      bus_transfer(1'b0, STATUS, 32'd0, status);
      if (status[8] !== 1'b1) begin
        if (phase < 0.0) $sformat(text, "%0s, no toggle flip: STATUS reads %h", name, status);
        else $sformat(text, "%0s, fabric edge %.3f ns after the first flip: STATUS reads %h", name, phase, status);
        fail(text);
      end

      if (tags == 2 && phase >= 0.0) begin
        double_cases = double_cases + 1;
        if (status[8] !== 1'b1) begin
          double_lost = double_lost + 1;
          if (phase < lost_first) lost_first = phase;
          if (phase > lost_last) lost_last = phase;
        end else if (phase > kept_last) begin
          kept_last = phase;
        end
      end else if (tags == 1 && status[8] !== 1'b1) begin
        single_lost = single_lost + 1;
      end

      bus_transfer(1'b1, STATUS, 32'h100, unused);
      bus_transfer(1'b0, STATUS, 32'd0, status);
      if (status[8] !== 1'b0) begin
        $sformat(text, "%0s: STATUS.format_error not cleared by a write of 1", name);
        fail(text);
      end
    end
  endtask

  integer trial;
  integer cycles;
  real offset;
  initial begin
    // Reset of both domains, longer than either minimum
    repeat (20) @(posedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    cycles = 0;
    while (smp_ready !== 1'b1 && cycles < 2000) begin
      @(posedge clk_core);
      cycles = cycles + 1;
    end
    if (smp_ready !== 1'b1) fail("smp_ready never rose after reset");
    bus_transfer(1'b0, STATUS, 32'd0, status);
    if (status[8] !== 1'b0) fail("STATUS.format_error set after reset");

    // A well-formed frame leaves the flag clear
    flips = 0;
    send_frame(8'h00, 8'h00);
    repeat (12) @(posedge clk_fabric);
    bus_transfer(1'b0, STATUS, 32'd0, status);
    if (status[8] !== 1'b0) fail("STATUS.format_error set by a well-formed frame");

    // Fabric phase swept over its whole period in 0.1 ns steps
    for (trial = 0; trial < 20; trial = trial + 1) begin
      offset = 0.1 * trial;
      run_case("one start tag on beat 4", 8'h10, 8'h00, 1, offset);
      run_case("start tags on beats 1, 2", 8'h06, 8'h00, 2, offset);
      run_case("end tags on beats 3, 4", 8'h00, 8'h18, 2, offset);
    end

    // Every frame's LLR beats out
    cycles = 0;
    while (received < 8 * frames_sent && cycles < 5000) begin
      @(posedge clk_core);
      cycles = cycles + 1;
    end
    if (received != 8 * frames_sent) begin
      $sformat(text, "%0d of %0d LLR beats", received, 8 * frames_sent);
      fail(text);
    end

    if (failures == 0) $display("FORMAT PASS: STATUS.format_error set by one misplaced tag and by two on consecutive cycles at 20 fabric phases, %0d frames", frames_sent);
    else if (double_lost > 0) $display("FORMAT FAIL: %0d failures, one tag lost in %0d of 20 cases, two tags lost in %0d of %0d with the fabric edge %.3f to %.3f ns after the first flip (set up to %.3f ns)",
                                      failures, single_lost, double_lost, double_cases, lost_first, lost_last, kept_last);
    else $display("FORMAT FAIL: %0d failures, one tag lost in %0d of 20 cases", failures, single_lost);
    $finish;
  end

endmodule
