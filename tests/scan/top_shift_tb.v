`timescale 1ns/10ps
// Scan shift of the top on its three staggered shift clocks, with stitched partitions
module top_shift_tb;

  parameter PORTS = 54;
  parameter PART_CHAINS = 8;
  parameter LONGEST = 683;
  localparam CHAINS = 6 * PART_CHAINS;
  localparam DEPTH = LONGEST + 64;

  reg              scan_clk;
  reg              scan_en;
  reg              test_mode;
  reg  [PORTS-1:0] scan_in;
  wire [PORTS-1:0] scan_out;
  wire             scan_phase;

  bcjr_top dut (
    .clk_core      (1'b0),
    .clk_fabric    (1'b0),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_data      (128'd0),
    .llr_valid     (),
    .llr_ready     (1'b0),
    .llr_data      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

  // partition chain lengths, from the stitching report
  reg [31:0] expected [0:PART_CHAINS-1];
  initial $readmemh("lengths.hex", expected);

  // shift edges seen by each partition
  wire [5:0] part_clocks = {dut.u_part5.clk, dut.u_part4.clk, dut.u_part3.clk, dut.u_part2.clk, dut.u_part1.clk, dut.u_part0.clk};
  integer    edges [0:5];
  real       first_edge [0:5];
  integer    part;

  genvar probe;
  generate
    for (probe = 0; probe < 6; probe = probe + 1) begin : gen_probe
      always @(posedge part_clocks[probe]) begin
        if (edges[probe] == 0) begin
          first_edge[probe] = $realtime;
        end
        edges[probe] = edges[probe] + 1;
      end
    end
  endgenerate

  reg [CHAINS-1:0] applied [0:DEPTH-1];
  reg [CHAINS-1:0] seen [0:DEPTH-1];
  reg [31:0]       pattern [0:CHAINS-1];
  integer          faults;
  integer          chain;
  integer          cycle;
  real             start;

  // One shift period is two periods of scan_clk, in which groups A, B and C
  // take their edges 1.25 ns apart. Inputs change and outputs are read in
  // the last quarter, while every shift clock is low.
  task period(input recording);
    begin
      scan_clk = 1'b1;
      #1.25 scan_clk = 1'b0;
      #1.25 scan_clk = 1'b1;
      #1.25 scan_clk = 1'b0;
      #0.5;
      if (recording) begin
        seen[cycle] = scan_out[CHAINS-1:0];
        next_bits;
        applied[cycle] = scan_in[CHAINS-1:0];
      end
      #0.75;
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

  task measure;
    integer lag;
    integer found;
    integer inverted;
    integer agreeing;
    integer bit_index;
    integer length;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = expected[chain % PART_CHAINS];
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
          end
        end
        if (found != length || inverted != length % 2) begin
          $display("scan_in[%0d]: %0d flops, %0s, where %0d flops are stitched", chain, found, inverted ? "inverted" : "true", length);
          faults = faults + 1;
        end
      end
    end
  endtask

  initial begin
    faults = 0;
    scan_clk = 1'b0;
    scan_in = {PORTS{1'b0}};
    test_mode = 1'b1;
    scan_en = 1'b0;
    for (part = 0; part < 6; part = part + 1) begin
      edges[part] = 0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern[chain] = 32'h9e3779b9 * (chain + 1) + 1;
    end

    // scan_clk runs while scan_en is low, and no shift clock may follow it
    repeat (5) period(1'b0);
    for (part = 0; part < 6; part = part + 1) begin
      if (edges[part] != 0) begin
        $display("partition %0d took %0d edges while scan_en was low", part, edges[part]);
        faults = faults + 1;
      end
    end

    // shift
    scan_en = 1'b1;
    #1.0;
    start = $realtime;
    for (cycle = 0; cycle < DEPTH; cycle = cycle + 1) begin
      period(1'b1);
    end
    scan_en = 1'b0;
    repeat (2) period(1'b0);

    for (part = 0; part < 6; part = part + 1) begin
      if (edges[part] != DEPTH) begin
        $display("partition %0d took %0d shift edges in %0d periods", part, edges[part], DEPTH);
        faults = faults + 1;
      end
      if (first_edge[part] - start != 1.25 * (part % 3)) begin
        $display("partition %0d took its first edge %.2f ns after the first scan_clk edge, not %.2f", part, first_edge[part] - start, 1.25 * (part % 3));
        faults = faults + 1;
      end
    end
    measure;

    if (faults == 0) begin
      $display("TOP SCAN PASS: %0d partition chains on three shift clocks, each group one edge a period in the order A, B, C", CHAINS);
    end else begin
      $display("TOP SCAN FAIL: %0d faults", faults);
    end
    $finish;
  end

endmodule
