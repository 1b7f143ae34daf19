ECO 1: the register file decodes ahb_haddr[11:6], so offsets from 0x40 up are unmapped

--- a/rtl/top/bcjr_regfile.v
+++ b/rtl/top/bcjr_regfile.v
@@ -55,6 +55,10 @@
   wire lane0 = wide | (ahb_hsize[0] ? ~ahb_haddr[1] : (ahb_haddr[1:0] == 2'd0));
   wire lane1 = wide | (ahb_hsize[0] ? ~ahb_haddr[1] : (ahb_haddr[1:0] == 2'd1));
 
+  // An offset of 0x40 or more is steered to the unmapped offsets 0x20 to
+  // 0x3C, so it reads 0 and its writes are ignored like theirs.
+  wire outside = |ahb_haddr[11:6];
+
   reg       data_write;
   reg [1:0] data_lanes;
   reg [3:0] data_index;
@@ -68,7 +72,7 @@
       data_write <= select & ahb_hwrite;
       if (select) begin
         data_lanes <= {lane1, lane0};
-        data_index <= ahb_haddr[5:2];
+        data_index <= {ahb_haddr[5] | outside, ahb_haddr[4:2]};
       end
     end
   end
--- a/tb/bcjr_tb.sv
+++ b/tb/bcjr_tb.sv
@@ -1632,11 +1632,11 @@
       reg_expect(ADDR_SCALE + 12'(4 * index), 32'hFFFF_FFFF, 32'h11 * (index + 1), "after unmapped writes");
     end
 
-    // Only haddr[5:2] is decoded
-    reg_expect(12'h048, 32'hFFFF_FFFF, 32'h11, "SCALE through 048");
-    reg_expect(12'hA50, 32'hFFFF_FFFF, 32'h33, "TAP2 through A50");
+    // Offsets from 0x40 up are unmapped
+    reg_expect(12'h048, 32'hFFFF_FFFF, 32'h0, "unmapped 048");
+    reg_expect(12'hA50, 32'hFFFF_FFFF, 32'h0, "unmapped A50");
     reg_write(12'hFC8, 32'h0000_0066);
-    reg_expect(ADDR_SCALE, 32'hFFFF_FFFF, 32'h66, "SCALE written through FC8");
+    reg_expect(ADDR_SCALE, 32'hFFFF_FFFF, 32'h11, "SCALE after a write to FC8");
     reg_expect(12'h7E4, 32'hFFFF_FFFF, 32'h0, "unmapped 7E4");
 
     // Byte lanes
@@ -1809,6 +1809,147 @@
     ahb_release();
   endtask
 
+  // The caller holds the bus and has queued the transfers. Each must end
+  // with OKAY in one cycle, so the burst takes one cycle more than its length.
+  task automatic ahb_run_checked(string what);
+    longint start_ps;
+    longint took_ps;
+    start_ps = now_ps();
+    ahb_run_ops();
+    took_ps = now_ps() - start_ps;
+    if (took_ps != longint'(ahb_ops.size() + 1) * FABRIC_PERIOD_PS) begin
+      fail($sformatf("%s: %0d transfers took %0d ps", what, ahb_ops.size(), took_ps));
+    end
+    foreach (ahb_ops[i]) begin
+      if (ahb_ops[i].error) begin
+        fail($sformatf("%s: ERROR response to address %h", what, ahb_ops[i].addr));
+      end
+    end
+  endtask
+
+  task automatic run_ahb_alias();
+    logic [11:0] write_addr [10];
+    logic [2:0] write_size [10];
+    logic [31:0] write_data [10];
+    logic [11:0] base [4];
+    logic [39:0] set_a;
+    logic [39:0] set_b;
+    plan_entry_t entry;
+    int index;
+    load_case("config_change");
+
+    // STATUS.format_error set, and the core on frame 0's set
+    entry = make_entry(0);
+    entry.edit = EDIT_LATE_END;
+    entry.edit_beat = 3;
+    plan.push_back(entry);
+    wait_drain("frame with a misplaced tag", 3000);
+    wait_cycles(30);
+    reg_expect(ADDR_STATUS, 32'h0000_0101, 32'h0000_0100, "STATUS after the misplaced tag");
+    set_a = core_config;
+    set_b = frame_config(4);
+    if (set_a == set_b) begin
+      fail("frames 0 and 4 of the case share a set");
+    end
+
+    // Frame 4's set written but not committed
+    ahb_acquire();
+    @(posedge clk_fabric);
+    ahb_ops.delete();
+    ahb_push(1'b1, ADDR_SCALE, SIZE_WORD, {24'h0, set_b[7:0]});
+    ahb_push(1'b1, ADDR_TAP1, SIZE_WORD, {24'h0, set_b[15:8]});
+    ahb_push(1'b1, ADDR_TAP2, SIZE_WORD, {24'h0, set_b[23:16]});
+    ahb_push(1'b1, ADDR_TAP3, SIZE_WORD, {24'h0, set_b[31:24]});
+    ahb_push(1'b1, ADDR_TAP4, SIZE_WORD, {24'h0, set_b[39:32]});
+    ahb_run_checked("writes of frame 4's set");
+    ahb_release();
+
+    // Commits and clears above 0x3F, each followed at once by a STATUS read
+    write_addr = '{12'h040, 12'hFC0, 12'h400, 12'h880, 12'h7C0, 12'h404, 12'h044, 12'hFC4, 12'h445, 12'hC44};
+    write_size = '{SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_BYTE, SIZE_HALF, SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_BYTE, SIZE_HALF};
+    write_data = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_0001, 32'h0000_0001,
+                   32'h0000_0100, 32'hFFFF_FFFF, 32'h0000_0100, 32'h0000_0100, 32'h0000_0100};
+    ahb_acquire();
+    @(posedge clk_fabric);
+    ahb_ops.delete();
+    foreach (write_addr[i]) begin
+      ahb_push(1'b1, write_addr[i], write_size[i], write_data[i]);
+      ahb_push(1'b0, ADDR_STATUS, SIZE_WORD, '0);
+    end
+    ahb_run_checked("commits and clears above 0x3F");
+    ahb_release();
+    foreach (write_addr[i]) begin
+      if (ahb_ops[2 * i + 1].rdata[STATUS_PENDING] || !ahb_ops[2 * i + 1].rdata[STATUS_FORMAT_ERROR]) begin
+        fail($sformatf("STATUS reads %h after writing %h to %h (size %0d)", ahb_ops[2 * i + 1].rdata,
+                       write_data[i], write_addr[i], write_size[i]));
+      end
+    end
+
+    // Every offset of four 64-byte blocks above the map reads 0
+    base = '{12'h040, 12'h400, 12'h7C0, 12'hFC0};
+    ahb_acquire();
+    @(posedge clk_fabric);
+    ahb_ops.delete();
+    foreach (base[i]) begin
+      for (int offset = 0; offset < 'h40; offset += 4) begin
+        ahb_push(1'b0, base[i] + 12'(offset), SIZE_WORD, '0);
+      end
+    end
+    ahb_run_checked("reads above 0x3F");
+    ahb_release();
+    foreach (ahb_ops[i]) begin
+      if (ahb_ops[i].rdata !== 32'h0) begin
+        fail($sformatf("unmapped %h reads %h", ahb_ops[i].addr, ahb_ops[i].rdata));
+      end
+    end
+
+    // Writes to SCALE and the taps' offsets above 0x3F are ignored
+    ahb_acquire();
+    @(posedge clk_fabric);
+    ahb_ops.delete();
+    ahb_push(1'b1, 12'h048, SIZE_WORD, 32'hFFFF_FFFF);
+    ahb_push(1'b1, 12'h40C, SIZE_WORD, 32'hFFFF_FFFF);
+    ahb_push(1'b1, 12'hFD0, SIZE_BYTE, 32'hFFFF_FFFF);
+    ahb_push(1'b1, 12'h854, SIZE_HALF, 32'hFFFF_FFFF);
+    ahb_push(1'b1, 12'h7D8, SIZE_WORD, 32'hFFFF_FFFF);
+    for (int field = 0; field < 5; field++) begin
+      ahb_push(1'b0, ADDR_SCALE + 12'(4 * field), SIZE_WORD, '0);
+    end
+    ahb_run_checked("writes to register offsets above 0x3F");
+    ahb_release();
+    for (int field = 0; field < 5; field++) begin
+      index = 5 + field;
+      if (ahb_ops[index].rdata !== {24'h0, set_b[8 * field +: 8]}) begin
+        fail($sformatf("register %h reads %h after writes above 0x3F, expected %h", ahb_ops[index].addr,
+                       ahb_ops[index].rdata, set_b[8 * field +: 8]));
+      end
+    end
+
+    // The core still runs frame 0's set
+    plan_copies(0, 1);
+    wait_drain("frame after the writes above 0x3F", 3000);
+    reg_expect(ADDR_STATUS, 32'h0000_0101, 32'h0000_0100, "STATUS after the frame");
+
+    // Offsets below 0x40 as before
+    reg_write(ADDR_STATUS + 12'd1, 32'h0000_0100, SIZE_BYTE);
+    reg_expect(ADDR_STATUS, 32'h0000_0100, 32'h0, "STATUS.format_error after writing 1 to 005");
+    ahb_acquire();
+    @(posedge clk_fabric);
+    ahb_ops.delete();
+    ahb_push(1'b1, ADDR_CTRL, SIZE_WORD, 32'h1);
+    ahb_push(1'b0, ADDR_STATUS, SIZE_WORD, '0);
+    ahb_run_checked("commit at 000");
+    ahb_release();
+    if (!ahb_ops[1].rdata[STATUS_PENDING]) begin
+      fail($sformatf("after a commit at 000 STATUS reads %h", ahb_ops[1].rdata));
+    end
+    status_wait(STATUS_PENDING, 1'b0, 40, "after a commit at 000");
+    core_config = set_b;
+    plan_copies(4, 1);
+    wait_drain("frame on the set committed at 000", 3000);
+    final_status(1'b1);
+  endtask
+
   task automatic format_error_case(int edit, int edit_beat, int clear_style);
     plan_entry_t entry;
     int frame;
@@ -1926,24 +2067,38 @@
   //--------------------------------------------------------------------------
   // Main
 
+  // A run may chain tests (+test=ahb,ahb_alias), each going on from the
+  // state that the one before it left. The first test names the seed, so
+  // that it runs exactly as it does alone.
+  string tests [$];
+
   initial begin
     int watchdog_us;
+    int first;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    first = 0;
+    for (int index = 0; index < test_name.len(); index++) begin
+      if (test_name[index] == ",") begin
+        tests.push_back(test_name.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+    tests.push_back(test_name.substr(first, test_name.len() - 1));
     void'($value$plusargs("cases=%s", case_dir));
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("period_ns=%f", core_period_ns)) begin
       core_period_ps = int'(core_period_ns * 1000.0);
     end
     seed = 0;
-    foreach (test_name[i]) begin
-      seed = seed * 31 + test_name[i];
+    foreach (tests[0][i]) begin
+      seed = seed * 31 + tests[0][i];
     end
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     fabric_offset_ps = 211 + int'(seed % 1579);
-    watchdog_us = (test_name == "workload") ? 60 : 40;
+    watchdog_us = (tests[0] == "workload") ? 60 : 40;
 
     start_clocks();
     fork
@@ -1967,21 +2122,24 @@
     llr_ready_percent = 100;
     start_traffic();
 
-    case (test_name)
-      "workload": run_workload();
-      "idle_after_frame": run_idle_after_frame();
-      "short_frames": run_short_frames();
-      "config_change": run_config_change();
-      "bursty": run_bursty();
-      "snr_high": run_plain("snr_high", 100);
-      "core_reset": run_core_reset();
-      "fabric_reset": run_fabric_reset();
-      "both_resets": run_both_resets();
-      "ahb": run_ahb();
-      "extremes": run_plain("extremes", 85);
-      "shift_clock": run_shift_clock();
-      default: fail($sformatf("unknown run %s", test_name));
-    endcase
+    foreach (tests[index]) begin
+      case (tests[index])
+        "workload": run_workload();
+        "idle_after_frame": run_idle_after_frame();
+        "short_frames": run_short_frames();
+        "config_change": run_config_change();
+        "bursty": run_bursty();
+        "snr_high": run_plain("snr_high", 100);
+        "core_reset": run_core_reset();
+        "fabric_reset": run_fabric_reset();
+        "both_resets": run_both_resets();
+        "ahb": run_ahb();
+        "ahb_alias": run_ahb_alias();
+        "extremes": run_plain("extremes", 85);
+        "shift_clock": run_shift_clock();
+        default: fail($sformatf("unknown run %s", tests[index]));
+      endcase
+    end
     finish_run();
   end
 
--- a/designs/bcjr_top.json
+++ b/designs/bcjr_top.json
@@ -83,7 +83,7 @@
       "+test=core_reset",
       "+test=fabric_reset",
       "+test=both_resets",
-      "+test=ahb",
+      "+test=ahb,ahb_alias",
       "+test=extremes",
       "+test=shift_clock"
     ]
--- a/designs/bcjr_part.json
+++ b/designs/bcjr_part.json
@@ -67,7 +67,7 @@
       "+test=core_reset",
       "+test=fabric_reset",
       "+test=both_resets",
-      "+test=ahb",
+      "+test=ahb,ahb_alias",
       "+test=extremes",
       "+test=shift_clock"
     ]
--- a/signoff/bcjr_top.toml
+++ b/signoff/bcjr_top.toml
@@ -105,11 +105,6 @@
 
 [[allow]]
 what = "unread_input"
-names = ["ahb_haddr[6]", "ahb_haddr[7]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]"]
-reason = "Only ahb_haddr[5:2] is decoded, with ahb_haddr[1:0] selecting byte lanes, so the register map repeats every 64 bytes across the block's address range (siena-bcjr interface, section Registers)."
-
-[[allow]]
-what = "unread_input"
 names = ["ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
 reason = "The highest writable bit is STATUS.format_error at bit 8. SCALE and the taps take bits 7 to 0 and CTRL.commit bit 0, so write data bits 31 to 9 are never stored (siena-bcjr interface, section Registers)."
 
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -112,10 +112,18 @@
        a commit crosses; AHB transfers during and just after the reset
    * - ``both_resets``
      - both resets together from a state reached by random traffic
-   * - ``ahb``
-     - every register, byte-lane writes, unmapped addresses, commit while
-       pending; ``STATUS.overflow`` reads 0 after reset and after a write
-       of 1
+   * - ``ahb``, then ``ahb_alias`` in the same run
+     - every register, byte-lane writes, unmapped addresses (0x20 to 0x3F,
+       and every offset from 0x40 up), commit while pending;
+       ``STATUS.overflow`` reads 0 after reset and after a write of 1.
+       ``ahb_alias``: writes to ``CTRL`` and ``STATUS`` at offsets above
+       0x3F (0x040, 0x400, 0x404, 0xFC0 and others, in bytes, halfwords and
+       words) make no commit and clear no flag, every transfer ends OKAY
+       with no wait state, four 64-byte blocks above the map read 0, and
+       the first 64 bytes behave as before. It fails on the RTL without
+       ECO 1 (``STATUS`` reads ``00000105`` after a write of 1 to 0x040).
+       The two tests share one run, since a bench may have twelve runs at
+       most.
    * - ``extremes``
      - clipped branch metrics and wrapping state metrics
    * - ``shift_clock``
