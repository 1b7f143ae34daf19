`timescale 1ns/10ps
// Scan shift of the stitched partition netlist
module shift_tb;

  parameter CHAINS = 27;
  parameter LONGEST = 203;
  localparam DEPTH = LONGEST + 64;

  reg                clk;
  reg                rst_n;
  reg                scan_en;
  reg                test_mode;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;

  bcjr_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_warm    (1'b0),
    .in_flush   (1'b0),
    .in_data    (128'd0),
    .in_credit  (),
    .out_valid  (),
    .out_data   (),
    .out_credit (1'b0),
    .cfg_valid  (1'b0),
    .cfg_set    (1'b0),
    .cfg_scale  (8'd0),
    .cfg_taps   (32'd0),
    .stat_idle  (),
    .stat_error (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // expected chain lengths, from the stitching report
  reg [31:0] expected [0:CHAINS-1];
  initial $readmemh("lengths.hex", expected);

  reg [CHAINS-1:0] applied [0:DEPTH-1];
  reg [CHAINS-1:0] seen [0:DEPTH-1];
  reg [31:0]       pattern [0:CHAINS-1];
  integer          faults;
  integer          chain;
  integer          cycle;

  // Shift clock: 5 ns period, high for 1.25 ns. Inputs change and outputs
  // are read while it is low.
  task pulse;
    begin
      #1.25 clk = 1'b1;
      #1.25 clk = 1'b0;
      #2.5;
    end
  endtask

  task seed(input integer phase);
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        pattern[chain] = 32'h9e3779b9 * (chain + 1) + 32'h7f4a7c15 * phase + 1;
      end
    end
  endtask

  task next_bits;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        scan_in[chain] = pattern[chain][0];
      end
    end
  endtask

  // One load and unload of every chain
  task shift(input integer phase);
    begin
      seed(phase);
      for (cycle = 0; cycle < DEPTH; cycle = cycle + 1) begin
        next_bits;
        #0.5;
        applied[cycle] = scan_in;
        seen[cycle] = scan_out;
        pulse;
      end
    end
  endtask

  // The bit entered at cycle t leaves at cycle t + L, inverted once for
  // every flop it passed, so the lag and the parity are found together.
  task measure(input integer phase);
    integer lag;
    integer found;
    integer inverted;
    integer agreeing;
    integer bit_index;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        found = -1;
        inverted = 0;
        for (lag = 1; lag <= DEPTH - 32 && found < 0; lag = lag + 1) begin
          agreeing = 0;
          for (bit_index = lag; bit_index < DEPTH; bit_index = bit_index + 1) begin
            if (seen[bit_index][chain] === applied[bit_index - lag][chain]) begin
              agreeing = agreeing + 1;
            end
          end
          if (agreeing == DEPTH - lag) begin
            found = lag;
            inverted = 0;
          end else if (agreeing == 0) begin
            found = lag;
            inverted = 1;
            for (bit_index = lag; bit_index < DEPTH; bit_index = bit_index + 1) begin
              if (seen[bit_index][chain] !== ~applied[bit_index - lag][chain]) begin
                found = -1;
              end
            end
          end
        end
        if (found < 0) begin
          $display("chain %0d shift %0d: scan_in[%0d] never appears on scan_out[%0d]", chain, phase, chain, chain);
          faults = faults + 1;
        end else if (found != expected[chain]) begin
          $display("chain %0d shift %0d: %0d flops, %0d expected", chain, phase, found, expected[chain]);
          faults = faults + 1;
        end else if (inverted != found % 2) begin
          $display("chain %0d shift %0d: %0d flops but the data leaves %0s", chain, phase, found, inverted ? "inverted" : "true");
          faults = faults + 1;
        end
      end
    end
  endtask

  integer changed;
  integer unknown;
  integer position;
  reg [CHAINS-1:0] unloaded [0:DEPTH-1];

  initial begin
    faults = 0;
    clk = 1'b0;
    scan_in = {CHAINS{1'b0}};

    // capture, in reset
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (4) pulse;

    // first load and unload
    scan_en = 1'b1;
    shift(1);
    measure(1);
    for (cycle = 0; cycle < DEPTH; cycle = cycle + 1) begin
      unloaded[cycle] = applied[cycle];
    end

    // one capture cycle in reset
    scan_en = 1'b0;
    pulse;

    // second load and unload, from the captured state
    scan_en = 1'b1;
    shift(2);
    measure(2);

    // Had the capture not happened, the first L bits of the second unload
    // would be the last L bits of the first load.
    changed = 0;
    unknown = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < expected[chain]; cycle = cycle + 1) begin
        position = DEPTH - expected[chain] + cycle;
        if (seen[cycle][chain] === 1'bx) begin
          unknown = unknown + 1;
        end else if (seen[cycle][chain] !== (unloaded[position][chain] ^ expected[chain][0])) begin
          changed = changed + 1;
        end
      end
    end
    $display("capture changed %0d of the unloaded bits, %0d unknown", changed, unknown);
    if (changed == 0) begin
      $display("the capture cycle changed no flop");
      faults = faults + 1;
    end

    scan_en = 1'b0;
    pulse;
    if (faults == 0) begin
      $display("SCAN PASS: %0d chains, shifted in and out twice, lengths and inversion as stitched", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d faults", faults);
    end
    $finish;
  end

endmodule
