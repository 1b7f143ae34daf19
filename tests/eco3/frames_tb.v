// FRAMES through the register file, with the Gray count skewed bit by bit
`timescale 1ns/1ps
module frames_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam integer CLEARS = 40;
  localparam integer TOP_COUNT = 85;
  localparam integer SKEW_STEP_PS = 271;
  localparam integer MAX_REPORTS = 10;
  localparam integer STEP_FROM = 84;
  localparam integer STEP_PHASES = 40;
  localparam integer MAX_DELAY = 3;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg ahb_hsel = 1'b0;
  reg core_reset = 1'b0;
  reg [7:0] count = 8'd0;
  reg [7:0] frames_gray = 8'd0;
  wire [7:0] gray = count ^ (count >> 1);
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire request;
  wire [7:0] held_scale;
  wire [31:0] held_taps;

  always #1.0 clk = ~clk;

  bcjr_regfile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (12'h01C),
    .ahb_htrans    ({ahb_hsel, 1'b0}),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .acknowledge   (1'b0),
    .need          (1'b0),
    .held_scale    (held_scale),
    .held_taps     (held_taps),
    .core_reset    (core_reset),
    .core_idle     (1'b1),
    .overflow      (1'b0),
    .error_toggle  (1'b0),
    .pass          (2'd0),
    .frames_gray   (frames_gray)
  );

  // Skewed Gray bits. Each bit reaches the register file after its own
  // delay, at most 1.9 ns, as the wires of a placed crossing would.
  integer skew_ps [0:7];

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_skew
      always @(gray[k]) begin
        frames_gray[k] <= #(skew_ps[k] / 1000.0) gray[k];
      end
    end
  endgenerate

  // The skews are rotated between clears, so that every bit is sometimes
  // the first and sometimes the last to arrive.
  task set_skews(input integer rotation);
    integer b;
    begin
      for (b = 0; b < 8; b = b + 1) begin
        skew_ps[b] = ((3 * b + rotation) % 8) * SKEW_STEP_PS;
      end
    end
  endtask

  // Read checker
  reg reading = 1'b0;
  reg clearing = 1'b0;
  reg stepping = 1'b0;
  reg zero_seen = 1'b0;
  reg new_seen = 1'b0;
  reg [7:0] last_read = 8'd0;
  reg [7:0] old_count = 8'd0;
  reg [7:0] new_count = 8'd0;
  reg [31:0] data;
  integer reads = 0;
  integer steps_seen = 0;
  integer phase_ps = 0;
  integer delay_ps = 0;
  integer errors = 0;
  integer shown = 0;

  // Each case prints its own first failures
  task report(input string message);
    begin
      errors = errors + 1;
      shown = shown + 1;
      if (shown <= MAX_REPORTS) begin
        $display("FRAMES FAIL at %0t ps: %0s", $time, message);
      end
    end
  endtask

  // The data phase holds its value from the rising edge, so it is read at
  // the falling edge.
  always @(negedge clk) begin
    if (reading) begin
      data = ahb_hrdata;
      reads = reads + 1;
      if (!ahb_hreadyout || ahb_hresp) begin
        report("a read of FRAMES did not end OKAY in one cycle");
      end else if (data[31:8] !== 24'd0 || ^data[7:0] === 1'bx) begin
        report($sformatf("FRAMES reads %h", data));
      end else if (clearing) begin
        if (data[7:0] == 8'd0) begin
          zero_seen = 1'b1;
        end else if (zero_seen) begin
          report($sformatf("FRAMES reads %0d around a core reset %0d ps after a fabric edge, after it had read 0",
                           data[7:0], phase_ps));
        end else if (data[7:0] != old_count) begin
          report($sformatf("FRAMES reads %0d around a core reset %0d ps after a fabric edge, expected %0d or 0",
                           data[7:0], phase_ps, old_count));
        end
        last_read = data[7:0];
      end else if (stepping) begin
        if (data[7:0] == 8'd0) begin
          zero_seen = 1'b1;
        end else if (zero_seen) begin
          report($sformatf("FRAMES reads %0d after it had read 0, core reset %0d ps after the step to %0d at %0d ps after a fabric edge",
                           data[7:0], delay_ps, new_count, phase_ps));
        end else if (data[7:0] == new_count) begin
          new_seen = 1'b1;
        end else if (data[7:0] != old_count) begin
          report($sformatf("FRAMES reads %0d, core reset %0d ps after the step to %0d at %0d ps after a fabric edge, expected %0d, %0d or 0",
                           data[7:0], delay_ps, new_count, phase_ps, old_count, new_count));
        end
        last_read = data[7:0];
      end else begin
        if (data[7:0] == last_read + 8'd1) begin
          steps_seen = steps_seen + 1;
        end else if (data[7:0] != last_read) begin
          report($sformatf("FRAMES reads %0d after %0d while counting", data[7:0], last_read));
        end
        last_read = data[7:0];
      end
    end
  end

  // Stimulus
  integer clear_index;
  integer seed = 7;
  integer gap;
  integer delay_cycles;
  integer phase_index;
  integer new_shown;
  integer step_errors;
  integer step_reads;
  integer step_counts;

  initial begin
    set_skews(0);
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    @(posedge clk);
    #0.3;
    ahb_hsel = 1'b1;
    repeat (4) @(posedge clk);
    reading = 1'b1;

    for (clear_index = 0; clear_index < CLEARS; clear_index = clear_index + 1) begin
      // Count up, one frame every 8 to 20 core cycles
      while (count != TOP_COUNT) begin
        gap = 8 + ({$random(seed)} % 13);
        #(gap * CORE_PERIOD);
        count = count + 8'd1;
      end
      repeat (8) @(posedge clk);
      if (last_read != TOP_COUNT) begin
        report($sformatf("FRAMES reads %0d before the core reset, expected %0d", last_read, TOP_COUNT));
      end

      // Core reset at a swept phase against the fabric clock
      phase_ps = 50 * clear_index;
      @(posedge clk);
      #(phase_ps / 1000.0);
      old_count = count;
      zero_seen = 1'b0;
      clearing = 1'b1;
      core_reset = 1'b1;
      count = 8'd0;
      #(16 * CORE_PERIOD);
      core_reset = 1'b0;
      repeat (8) @(posedge clk);
      @(negedge clk);
      if (last_read != 8'd0) begin
        report($sformatf("FRAMES reads %0d after the core reset, expected 0", last_read));
      end
      clearing = 1'b0;
      set_skews(clear_index + 1);
    end

    if (steps_seen != CLEARS * TOP_COUNT) begin
      report($sformatf("%0d steps of the count were read, expected %0d", steps_seen, CLEARS * TOP_COUNT));
    end

    // Core reset one to three core cycles after a step of the count. The
    // new count can be too short to show, so a read may return the count
    // before the step, the new count or 0, and nothing but 0 once it has
    // read 0. That rule holds until the next frame is counted.
    shown = 0;
    step_errors = errors;
    step_reads = reads;
    step_counts = steps_seen;
    for (delay_cycles = 1; delay_cycles <= MAX_DELAY; delay_cycles = delay_cycles + 1) begin
      delay_ps = $rtoi(delay_cycles * CORE_PERIOD * 1000.0 + 0.5);
      new_shown = 0;
      for (phase_index = 0; phase_index < STEP_PHASES; phase_index = phase_index + 1) begin
        // Count up from 0
        while (count != STEP_FROM) begin
          gap = 8 + ({$random(seed)} % 13);
          #(gap * CORE_PERIOD);
          stepping = 1'b0;
          count = count + 8'd1;
        end
        repeat (8) @(posedge clk);
        if (last_read != STEP_FROM) begin
          report($sformatf("FRAMES reads %0d before the step, expected %0d", last_read, STEP_FROM));
        end

        // Step at a swept phase, then the core reset
        phase_ps = 50 * phase_index;
        @(posedge clk);
        #(phase_ps / 1000.0);
        old_count = count;
        new_count = count + 8'd1;
        zero_seen = 1'b0;
        new_seen = 1'b0;
        stepping = 1'b1;
        count = new_count;
        #(delay_cycles * CORE_PERIOD);
        core_reset = 1'b1;
        count = 8'd0;
        #(16 * CORE_PERIOD);
        core_reset = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        if (last_read != 8'd0) begin
          report($sformatf("FRAMES reads %0d after the core reset, expected 0", last_read));
        end
        if (new_seen) begin
          new_shown = new_shown + 1;
        end
        set_skews(phase_index + delay_cycles + 1);
      end
      $display("FRAMES core reset %0d ps after the step from %0d: %0d read at %0d of %0d phases",
               delay_ps, STEP_FROM, STEP_FROM + 1, new_shown, STEP_PHASES);
    end

    stepping = 1'b0;
    reading = 1'b0;
    step_errors = errors - step_errors;
    step_reads = reads - step_reads;
    step_counts = steps_seen - step_counts;
    if (step_counts != MAX_DELAY * STEP_PHASES * STEP_FROM) begin
      report($sformatf("%0d steps of the count were read around the steps, expected %0d",
                       step_counts, MAX_DELAY * STEP_PHASES * STEP_FROM));
    end

    if (errors == 0) begin
      $display("FRAMES PASS: %0d core resets from %0d at phases 0 to %0d ps of clk_fabric, every read %0d or 0, %0d core resets 1 to %0d core cycles after a step from %0d at the same phases, every read %0d, %0d or 0 and never nonzero after 0, %0d counts read in order, %0d reads",
               CLEARS, TOP_COUNT, 50 * (CLEARS - 1), TOP_COUNT, MAX_DELAY * STEP_PHASES, MAX_DELAY, STEP_FROM,
               STEP_FROM, STEP_FROM + 1, steps_seen, reads);
    end else begin
      $display("FRAMES FAIL: %0d errors in %0d reads, %0d of them in %0d reads around a step", errors, reads,
               step_errors, step_reads);
    end
    $finish;
  end

endmodule
