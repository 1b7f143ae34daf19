ECO 3: status crossings kept through a fabric reset, FRAMES taken after two equal samples

--- a/rtl/top/bcjr_regfile.v
+++ b/rtl/top/bcjr_regfile.v
@@ -195,7 +195,9 @@
 
   wire pending = commit_due | commit_queued | commit_sent;
 
-  // Status synchronizers
+  // Status synchronizers. These and the filters below have no reset: both
+  // clocks run through a fabric reset, so they hold the core's state when it
+  // ends, and a fabric reset alone keeps every status field from the core.
   wire core_reset_sync;
   wire core_idle_sync;
   wire overflow_sync;
@@ -204,21 +206,21 @@
 
   bcjr_sync u_sync_core_reset (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (core_reset),
     .q     (core_reset_sync)
   );
 
   bcjr_sync u_sync_idle (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (core_idle),
     .q     (core_idle_sync)
   );
 
   bcjr_sync u_sync_overflow (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (overflow),
     .q     (overflow_sync)
   );
@@ -228,7 +230,7 @@
     for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : gen_sync_pass
       bcjr_sync u_sync (
         .clk   (clk),
-        .rst_n (rst_n),
+        .rst_n (1'b1),
         .d     (pass[bit_index]),
         .q     (pass_sync[bit_index])
       );
@@ -236,7 +238,7 @@
     for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : gen_sync_frames
       bcjr_sync u_sync (
         .clk   (clk),
-        .rst_n (rst_n),
+        .rst_n (1'b1),
         .d     (frames_gray[bit_index]),
         .q     (frames_sync[bit_index])
       );
@@ -249,14 +251,22 @@
   reg [1:0] pass_stable;
 
   always @(posedge clk) begin
-    if (!rst_n) begin
-      pass_last <= 2'd0;
-      pass_stable <= 2'd0;
-    end else begin
-      pass_last <= pass_sync;
-      if (pass_sync == pass_last) begin
-        pass_stable <= pass_sync;
-      end
+    pass_last <= pass_sync;
+    if (pass_sync == pass_last) begin
+      pass_stable <= pass_sync;
+    end
+  end
+
+  // The frame count changes one bit at a time, but a core reset clears all
+  // bits on one edge and they reach their synchronizers at different times.
+  // It gets the same two-sample filter as the pass number.
+  reg [7:0] frames_last;
+  reg [7:0] frames_stable;
+
+  always @(posedge clk) begin
+    frames_last <= frames_sync;
+    if (frames_sync == frames_last) begin
+      frames_stable <= frames_sync;
     end
   end
 
@@ -265,7 +275,7 @@
 
   generate
     for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : gen_frames
-      assign frames[bit_index] = ^frames_sync[7:bit_index];
+      assign frames[bit_index] = ^frames_stable[7:bit_index];
     end
   endgenerate
 
--- a/tb/bcjr_tb.sv
+++ b/tb/bcjr_tb.sv
@@ -1561,6 +1561,148 @@
     fabric_reset_pulse(3, 1'b0);
   endtask
 
+  // A fabric reset of the minimum length, then reads of FRAMES and STATUS
+  // from the first transfer that may get OKAY, its address phase at the
+  // third fabric edge after the release. With core_held the core reset is
+  // asserted late in the fabric reset and released only after the reads.
+  task automatic fabric_reset_reads(bit status_first, bit core_held, logic [7:0] frames_expected,
+                                    logic [31:0] status_mask, logic [31:0] status_expected, string what);
+    longint core_reset_start;
+    longint remaining_ps;
+    logic [31:0] data;
+    bit is_status;
+
+    // Pin asserted away from a fabric edge
+    @(posedge clk_fabric);
+    #(700ps);
+    fabric_reset_count++;
+    note(core_held ? "fabric reset with the core reset over its end" : "fabric reset");
+    fabric_settled = 1'b0;
+    core_config = RESET_CONFIG;
+    rst_fabric_n = 1'b0;
+    fork
+      begin
+        #((FABRIC_RESET_CYCLES * FABRIC_PERIOD_PS) * 1ps);
+        rst_fabric_n = 1'b1;
+      end
+    join_none
+    ahb_acquire_first();
+    @(posedge clk_fabric);
+    fabric_reset_probe(9);
+    if (core_held) begin
+      @(posedge clk_core);
+      wait_fraction(50);
+      core_reset_count++;
+      rst_core_n = 1'b0;
+    end
+    core_reset_start = now_ps();
+
+    // Reads from the third edge on
+    wait (rst_fabric_n);
+    repeat (2) @(posedge clk_fabric);
+    ahb_ops.delete();
+    for (int i = 0; i < 6; i++) begin
+      ahb_push(1'b0, (status_first == (i % 2 == 0)) ? ADDR_STATUS : ADDR_FRAMES, SIZE_WORD, '0);
+    end
+    ahb_run_ops();
+    ahb_release();
+    fabric_settled = 1'b1;
+
+    foreach (ahb_ops[i]) begin
+      data = ahb_ops[i].rdata;
+      is_status = ahb_ops[i].addr == ADDR_STATUS;
+      if (ahb_ops[i].error) begin
+        fail($sformatf("%s: read %0d of %h after the fabric reset got ERROR", what, i + 1, ahb_ops[i].addr));
+      end else if (is_status && (data & status_mask) !== (status_expected & status_mask)) begin
+        fail($sformatf("%s: read %0d after the fabric reset (address phase at fabric edge %0d): STATUS reads %h, expected %h under mask %h",
+                       what, i + 1, i + 3, data, status_expected, status_mask));
+      end else if (!is_status && data !== {24'h0, frames_expected}) begin
+        fail($sformatf("%s: read %0d after the fabric reset (address phase at fabric edge %0d): FRAMES reads %0d, expected %0d",
+                       what, i + 1, i + 3, data, frames_expected));
+      end
+    end
+
+    // Core reset released at its minimum length or later
+    if (core_held) begin
+      remaining_ps = longint'(CORE_RESET_CYCLES * core_period_ps) - (now_ps() - core_reset_start);
+      if (remaining_ps > 0) begin
+        #(remaining_ps * 1ps);
+      end
+      @(posedge clk_core);
+      wait_fraction(50);
+      rst_core_n = 1'b1;
+    end
+  endtask
+
+  task automatic run_status_after_fabric_reset();
+    plan_entry_t entry;
+    int frame;
+    load_case("short_frames");
+    llr_ready_percent = 100;
+    source_gap_percent = 0;
+    source_long_gap_percent = 0;
+    frame_end_stall_percent = 0;
+    frame = -1;
+    for (int index = 0; index < frame_count && frame < 0; index++) begin
+      if (frame_beats[index] == 8) begin
+        frame = index;
+      end
+    end
+    if (frame < 0) begin
+      fail("the case has no frame of one window");
+      finish_run();
+    end
+
+    // FRAMES from 0
+    @(posedge clk_core);
+    wait_fraction(40);
+    core_reset_pulse(0);
+    frames_wait(0, "after the core reset");
+
+    // Five one-window frames on pass 2, one with a misplaced frame-end tag
+    for (int count = 0; count < 5; count++) begin
+      entry = make_entry(frame);
+      entry.pass = 2;
+      if (count == 1) begin
+        entry.edit = EDIT_LATE_END;
+        entry.edit_beat = 3;
+      end
+      plan.push_back(entry);
+    end
+    wait_drain("five one-window frames", 3000);
+    check_quiet(100);
+    status_wait(STATUS_IDLE, 1'b1, 20, "after five frames");
+    frames_wait(5, "after five frames");
+    reg_expect(ADDR_STATUS, 32'h0000_0337, 32'h0000_0124, "STATUS before the fabric reset");
+
+    // The core's fields survive, pending and format_error clear
+    fabric_reset_reads(1'b0, 1'b0, 8'd5, 32'h0000_0337, 32'h0000_0024, "after five frames");
+    frames_wait(5, "after the fabric reset");
+
+    // Again with STATUS first, pass 3 and a new fabric phase
+    entry = make_entry(frame);
+    entry.pass = 3;
+    plan.push_back(entry);
+    wait_drain("sixth frame", 3000);
+    status_wait(STATUS_IDLE, 1'b1, 20, "after the sixth frame");
+    frames_wait(6, "after the sixth frame");
+    reg_expect(ADDR_STATUS, 32'h0000_0337, 32'h0000_0034, "STATUS before the second fabric reset");
+    shift_fabric_phase();
+    fabric_reset_reads(1'b1, 1'b0, 8'd6, 32'h0000_0337, 32'h0000_0034, "after six frames");
+
+    // Core in reset when the fabric reset ends
+    shift_fabric_phase();
+    fabric_reset_reads(1'b1, 1'b1, 8'd0, 32'h0000_0103, 32'h0000_0002, "core in reset");
+    status_wait(STATUS_CORE_RESET, 1'b0, 20, "after the core reset");
+    frames_wait(0, "after the core reset");
+
+    // Traffic as before
+    plan_copies(frame, 1);
+    wait_drain("frame after the resets", 3000);
+    frames_wait(1, "after the resets");
+    final_status(1'b0);
+  endtask
+
   task automatic run_both_resets();
     load_case("short_traffic");
     feed_on = 1'b1;
@@ -2275,6 +2417,7 @@
         "core_reset": run_core_reset();
         "fabric_reset": run_fabric_reset();
         "both_resets": run_both_resets();
+        "status_after_fabric_reset": run_status_after_fabric_reset();
         "ahb": run_ahb();
         "ahb_alias": run_ahb_alias();
         "scratch": run_scratch();
--- a/designs/bcjr_top.json
+++ b/designs/bcjr_top.json
@@ -81,7 +81,7 @@
       "+test=bursty",
       "+test=snr_high",
       "+test=core_reset",
-      "+test=fabric_reset",
+      "+test=fabric_reset,status_after_fabric_reset",
       "+test=both_resets",
       "+test=ahb,ahb_alias,scratch",
       "+test=extremes",
--- a/designs/bcjr_part.json
+++ b/designs/bcjr_part.json
@@ -65,7 +65,7 @@
       "+test=bursty",
       "+test=snr_high",
       "+test=core_reset",
-      "+test=fabric_reset",
+      "+test=fabric_reset,status_after_fabric_reset",
       "+test=both_resets",
       "+test=ahb,ahb_alias,scratch",
       "+test=extremes",
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -107,9 +107,19 @@
      - ``rst_core_n`` alone at its minimum length in mid-traffic and in each
        cycle of a sample and an LLR transfer; the configuration is reloaded
        without software; a transfer in the first cycle after the reset
-   * - ``fabric_reset``
+   * - ``fabric_reset``, then ``status_after_fabric_reset`` in the same
+       run
      - ``rst_fabric_n`` alone at its minimum length in mid-traffic and while
-       a commit crosses; AHB transfers during and just after the reset
+       a commit crosses; AHB transfers during and just after the reset.
+       ``status_after_fabric_reset``: after five one-window frames, a
+       fabric reset at its minimum length, and reads of ``FRAMES`` and
+       ``STATUS`` from the first transfer that gets OKAY (address phase at
+       the third ``clk_fabric`` edge after the release). ``FRAMES`` must
+       read 5 and ``STATUS`` the core's idle and pass with pending and
+       format_error cleared, in either order of the reads and at another
+       phase of the fabric clock, and ``STATUS.core_reset`` must read 1 in
+       the first read when the core is in reset as the fabric reset ends.
+       It fails on the RTL without ECO 3 (``FRAMES`` reads 0, expected 5).
    * - ``both_resets``
      - both resets together from a state reached by random traffic
    * - ``ahb``, then ``ahb_alias`` and ``scratch`` in the same run
