// Fabric reset during a configuration commit: the core takes one whole set, never a mix
`timescale 1ns/1ps
module commit_reset_tb;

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

  localparam [11:0] CTRL = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] SCALE = 12'h008;

  // Sets as {scale, tap4, tap3, tap2, tap1}. Both committed sets differ
  // from the reset values in every field.
  localparam [39:0] RESET_SET = {8'h10, 32'h00000000};
  localparam [39:0] SET_A = {8'hc3, 8'h96, 8'h3c, 8'ha5, 8'h5a};
  localparam [39:0] SET_B = {8'h2d, 8'hee, 8'h11, 8'h7e, 8'h81};

  integer failures = 0;
  reg [8*320-1:0] text;
  reg [8*128-1:0] trial_name;

  task fail(input [8*320-1:0] what);
    begin
      if (failures < 10) $display("COMMIT FAIL at %0t: %0s", $time, what);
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

  // Held set history. The held set and the core's taken set are probed,
  // because a mixed set shows at the ports only in the LLRs of later frames.
  wire [39:0] held = {dut.u_regfile.held_scale, dut.u_regfile.held_taps};
  reg [39:0] held_before = 40'bx;
  reg [39:0] held_now = 40'bx;
  real held_changed = 0.0;
  always @(held) begin
    held_before = held_now;
    held_now = held;
    held_changed = $realtime;
  end

  // The held set reaches the core's capture registers with no synchronizer,
  // on paths that the constraints bound only by a 1,000 ps maximum delay
  // from clk_fabric. A capture is therefore judged as a placed design
  // would take it: each field arrives with its own delay within that bound,
  // and a change of the held set less than 1,000 ps before a capture edge
  // can give the core a mix.
  localparam real BOUND = 1.0;
  real field_delay [0:4];

  // tap1 to tap4, then scale
  initial begin
    field_delay[0] = 0.3;
    field_delay[1] = 0.5;
    field_delay[2] = 0.7;
    field_delay[3] = 0.9;
    field_delay[4] = 0.1;
  end

  reg [39:0] legal_set = RESET_SET;
  integer captures = 0;
  integer deferred = 0;
  integer field;
  real gap;
  reg [39:0] arrived;
  reg [39:0] taken;

  function whole(input [39:0] set);
    whole = (set === legal_set) || (set === RESET_SET);
  endfunction

  task describe(input [39:0] set, output [8*48-1:0] line);
    $sformat(line, "SCALE %h TAP1 %h TAP2 %h TAP3 %h TAP4 %h", set[39:32], set[7:0], set[15:8], set[23:16], set[31:24]);
  endtask

  reg [8*48-1:0] arrived_text;
  reg [8*48-1:0] taken_text;
  reg [8*320-1:0] first_mix = "";

  always @(posedge clk_core) begin
    if (dut.u_config.capture === 1'b1) begin
      captures = captures + 1;
      gap = $realtime - held_changed;
      for (field = 0; field < 5; field = field + 1) begin
        arrived[8*field +: 8] = ($realtime - field_delay[field] >= held_changed) ? held_now[8*field +: 8] : held_before[8*field +: 8];
      end
      #0.01;
      taken = {dut.u_config.cfg_scale, dut.u_config.cfg_taps};
      describe(arrived, arrived_text);
      describe(taken, taken_text);
      if (!whole(taken)) begin
        $sformat(text, "%0s: the core took %0s", trial_name, taken_text);
        fail(text);
      end else if (!whole(arrived)) begin
        $sformat(text, "%0s: mixed set, the held set changed %.3f ns before the capture edge and with field delays of 0.1 to 0.9 ns the core takes %0s",
                 trial_name, gap, arrived_text);
        if (first_mix == "") first_mix = text;
        fail(text);
      end else if (gap < BOUND) begin
        $sformat(text, "%0s: the held set changed %.3f ns before the capture edge, inside the 1,000 ps bound of its paths, so a mix can be taken",
                 trial_name, gap);
        fail(text);
      end
    end
  end

  // Core edges at which a waiting first beat put off a capture
  always @(posedge clk_core) begin
    if (dut.u_config.request_sync === 1'b1 && dut.u_config.acknowledge === 1'b0 && dut.first_waiting === 1'b1) deferred = deferred + 1;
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

  // SCALE and the four taps written back to back, each address phase in
  // the previous write's data phase
  reg writing = 1'b0;
  always @(posedge clk_fabric) begin
    if (writing && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) fail("a write of the set did not get OKAY");
  end

  task write_set(input [39:0] set);
    integer index;
    begin
      for (index = 0; index <= 5; index = index + 1) begin
        @(negedge clk_fabric);
        writing = 1'b1;
        if (index == 1) ahb_hwdata = {24'd0, set[39:32]};
        if (index > 1) ahb_hwdata = {24'd0, set[8 * (index - 2) +: 8]};
        ahb_hsel = (index < 5);
        ahb_htrans = (index < 5) ? 2'b10 : 2'b00;
        ahb_hwrite = (index < 5);
        ahb_haddr = SCALE + 12'd4 * index[11:0];
      end
      @(posedge clk_fabric);
      writing = 1'b0;
      ahb_haddr = 12'd0;
    end
  endtask

  // Next fabric edge at offset after the next core edge, and return at
  // that core edge. The offset must be at least 1.0 ns.
  task align_fabric(input real offset);
    real core_next;
    begin
      @(negedge clk_fabric);
      core_next = core_edge + core_period;
      if (core_next < $realtime + 0.0005) core_next = core_next + core_period;
      fabric_rise = core_next + offset;
      #(core_next - $realtime);
    end
  endtask

  // One window as a frame
  integer frames_sent = 0;

  task send_frame;
    integer beat;
    integer cycles;
    begin
      for (beat = 0; beat < 8; beat = beat + 1) begin
        @(negedge clk_core);
        smp_valid = 1'b1;
        smp_data = {8{16'h0020 + beat[15:0]}};
        smp_data[14] = (beat == 0);
        smp_data[15] = (beat == 7);
        @(posedge clk_core);
        cycles = 0;
        while (smp_ready !== 1'b1 && cycles < 2000) begin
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

  // Outcome of the previous trial, once its automatic commit has completed
  reg [8*128-1:0] previous_name;

  task check_reset_set;
    begin
      taken = {dut.u_config.cfg_scale, dut.u_config.cfg_taps};
      if (taken !== RESET_SET) begin
        describe(taken, taken_text);
        $sformat(text, "%0s: after the reset the core holds %0s, not the reset values", previous_name, taken_text);
        fail(text);
      end
    end
  endtask

  task wait_idle;
    integer cycles;
    begin
      cycles = 0;
      while ((dut.u_regfile.request !== 1'b0 || dut.u_regfile.acknowledge_sync !== 1'b0 || dut.u_config.hold !== 1'b0) && cycles < 500) begin
        @(posedge clk_fabric);
        cycles = cycles + 1;
      end
      if (cycles == 500) fail("the handshake or the load did not settle");
    end
  endtask

  // One trial. The commit's request rises at fabric edge R0, and the reset
  // falls 1.0 ns before fabric edge R0 + 2k, so it takes effect at that
  // edge (k = 0 is the edge that would raise the request). With traffic, a
  // frame's first beat is accepted at the core edge R0 - offset. The fabric
  // phase is set for each trial, so the reset's instant moves against the
  // core clock and the traffic in steps of offset.
  integer trial = 0;
  real request_edge;

  task run_trial(input integer k, input real offset, input traffic);
    integer cycles;
    real core_start;
    begin
      if (trial % 2 == 0) legal_set = SET_A;
      else legal_set = SET_B;
      if (traffic) $sformat(trial_name, "trial %0d, reset at request edge %0d, first beat %.3f ns after the request", trial, k, -offset);
      else $sformat(trial_name, "trial %0d, reset at request edge %0d, no traffic, phase %.3f ns", trial, k, offset);

      // The previous trial's automatic commit completes during the writes
      write_set(legal_set);
      wait_idle;
      if (trial > 0) check_reset_set;

      // The commit's address phase is on the falling edge after the aligned
      // edge, so the request rises three fabric edges after it. The first
      // beat is accepted at the eleventh core edge after core_start.
      align_fabric(offset - 6.0 + 11.0 * core_period);
      core_start = $realtime;
      request_edge = core_start + offset + 11.0 * core_period;
      fork
        begin
          bus_write(CTRL, 32'h1);
          #(request_edge + 2.0 * k - 1.0 - $realtime);
          rst_fabric_n = 1'b0;
          #32.0;
          rst_fabric_n = 1'b1;
        end
        begin
          #(request_edge + 0.5 - $realtime);
          if (k > 0 && dut.u_regfile.request !== 1'b1) fail("the request did not rise at the expected fabric edge");
        end
        begin
          if (traffic) begin
            repeat (10) @(negedge clk_core);
            send_frame;
          end
        end
      join

      // The automatic commit copies the reset values into the held set as
      // its request rises, so the next trial's writes may start then.
      cycles = 0;
      while (dut.u_regfile.request !== 1'b1 && cycles < 500) begin
        @(posedge clk_fabric);
        cycles = cycles + 1;
      end
      if (cycles == 500) fail("no automatic commit after the reset");
      previous_name = trial_name;
      trial = trial + 1;
    end
  endtask

  integer k;
  integer step;
  integer cycles;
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

    // A plain commit is taken whole
    trial_name = "commit without reset";
    legal_set = SET_B;
    write_set(SET_B);
    bus_write(CTRL, 32'h1);
    repeat (20) @(posedge clk_fabric);
    if ({dut.u_config.cfg_scale, dut.u_config.cfg_taps} !== SET_B) fail("a commit without reset was not taken");

    // Reset instant against the first beat of a frame, in 0.1 ns steps over
    // the time in which the request and its synchronizer are up
    for (k = 1; k <= 4; k = k + 1) begin
      for (step = 0; step <= 44; step = step + 1) begin
        run_trial(k, -0.1 * step, 1'b1);
      end
    end

    // The same without traffic, over one core cycle, and with the reset at
    // the edge that would raise the request
    for (k = 0; k <= 4; k = k + 1) begin
      for (step = 0; step <= 5; step = step + 1) begin
        run_trial(k, 0.2 * step, 1'b0);
      end
    end
    wait_idle;
    check_reset_set;
    bus_transfer(1'b0, STATUS, 32'd0, status);
    if (status[0] !== 1'b0) begin
      $sformat(text, "STATUS reads %h after the last trial, pending expected 0", status);
      fail(text);
    end
    bus_transfer(1'b0, SCALE, 32'd0, status);
    if (status[7:0] !== RESET_SET[39:32]) fail("SCALE does not read its reset value after the last trial");

    if (failures == 0) $display("COMMIT PASS: %0d trials, %0d captures, every one a whole set, a waiting first beat put off a capture at %0d core edges", trial, captures, deferred);
    else if (first_mix != "") $display("COMMIT FAIL: %0d failures in %0d trials, first mixed set in %0s", failures, trial, first_mix);
    else $display("COMMIT FAIL: %0d failures in %0d trials", failures, trial);
    $finish;
  end

endmodule
