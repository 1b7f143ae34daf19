ECO 2: SCRATCH register at offset 0x20, on ECO 1's register decode

--- a/rtl/top/bcjr_regfile.v
+++ b/rtl/top/bcjr_regfile.v
@@ -62,17 +62,22 @@
   reg       data_write;
   reg [1:0] data_lanes;
   reg [3:0] data_index;
+  reg       data_scratch;
 
+  // data_index 8 also stands for every offset from 0x40 up, so SCRATCH has
+  // its own flag for a word address of exactly 0x20.
   always @(posedge clk) begin
     if (!rst_n) begin
       data_write <= 1'b0;
       data_lanes <= 2'd0;
       data_index <= 4'd0;
+      data_scratch <= 1'b0;
     end else begin
       data_write <= select & ahb_hwrite;
       if (select) begin
         data_lanes <= {lane1, lane0};
         data_index <= {ahb_haddr[5] | outside, ahb_haddr[4:2]};
+        data_scratch <= ahb_haddr[5] & ~outside & (ahb_haddr[4:2] == 3'd0);
       end
     end
   end
@@ -108,6 +113,17 @@
     end
   end
 
+  // Scratch register
+  reg [7:0] scratch;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      scratch <= 8'd0;
+    end else if (write_byte0 & data_scratch) begin
+      scratch <= ahb_hwdata[7:0];
+    end
+  end
+
   // Configuration handshake. The held set is copied from the registers
   // whenever the core cannot be sampling it (no request, or the request
   // already acknowledged) and is sent when the handshake is idle. A reset
@@ -283,7 +299,8 @@
     end
   end
 
-  // Read data
+  // Read data. The scratch flag is only ever set with data_index 8, whose
+  // case reads 0, so SCRATCH is merged in with an OR.
   always @(*) begin
     case (data_index)
       4'd1: ahb_hrdata = {22'd0, overflow_sync, format_error, 2'd0, pass_stable, 1'b0, core_idle_sync, core_reset_sync, pending};
@@ -295,6 +312,7 @@
       4'd7: ahb_hrdata = {24'd0, frames};
       default: ahb_hrdata = 32'd0;
     endcase
+    ahb_hrdata[7:0] = ahb_hrdata[7:0] | (scratch & {8{data_scratch}});
   end
 
 endmodule
--- a/tb/bcjr_tb.sv
+++ b/tb/bcjr_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [11:0] ADDR_TAP3 = 12'h014;
   localparam logic [11:0] ADDR_TAP4 = 12'h018;
   localparam logic [11:0] ADDR_FRAMES = 12'h01C;
+  localparam logic [11:0] ADDR_SCRATCH = 12'h020;
 
   localparam logic [2:0] SIZE_BYTE = 3'd0;
   localparam logic [2:0] SIZE_HALF = 3'd1;
@@ -1601,7 +1602,8 @@
     status_wait(STATUS_IDLE, 1'b1, 20, "after reset");
     reg_expect(ADDR_STATUS, 32'h0000_0333, 32'h0000_0000, "STATUS after reset");
     reg_expect(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h0, "FRAMES after reset");
-    for (int offset = 'h20; offset < 'h40; offset += 4) begin
+    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after reset");
+    for (int offset = 'h24; offset < 'h40; offset += 4) begin
       reg_expect(offset[11:0], 32'hFFFF_FFFF, 32'h0, "unmapped address after reset");
     end
 
@@ -1624,13 +1626,14 @@
     reg_expect(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h0, "FRAMES after a write");
     reg_write(ADDR_STATUS, 32'hFFFF_FEFF);
     reg_expect(ADDR_STATUS, 32'h0000_0333, 32'h0, "STATUS after a write");
-    for (int offset = 'h20; offset < 'h40; offset += 4) begin
+    for (int offset = 'h24; offset < 'h40; offset += 4) begin
       reg_write(offset[11:0], 32'hFFFF_FFFF);
       reg_expect(offset[11:0], 32'hFFFF_FFFF, 32'h0, "unmapped address after a write");
     end
     for (int index = 0; index < 5; index++) begin
       reg_expect(ADDR_SCALE + 12'(4 * index), 32'hFFFF_FFFF, 32'h11 * (index + 1), "after unmapped writes");
     end
+    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after unmapped writes");
 
     // Offsets from 0x40 up are unmapped
     reg_expect(12'h048, 32'hFFFF_FFFF, 32'h0, "unmapped 048");
@@ -1950,6 +1953,145 @@
     final_status(1'b1);
   endtask
 
+  // SCRATCH tests queue writes, each with the value that SCRATCH must hold
+  // after it.
+  typedef struct {
+    logic [11:0] addr;
+    logic [2:0] size;
+    logic [31:0] wdata;
+    logic [7:0] scratch;
+  } scratch_write_t;
+
+  scratch_write_t scratch_writes [$];
+
+  function automatic void scratch_push(logic [11:0] addr, logic [2:0] size, logic [31:0] wdata, logic [7:0] scratch);
+    scratch_write_t write;
+    write.addr = addr;
+    write.size = size;
+    write.wdata = wdata;
+    write.scratch = scratch;
+    scratch_writes.push_back(write);
+  endfunction
+
+  // Each write is followed at once by a read of SCRATCH and, for a write
+  // elsewhere, by a read of the written word, which must be 0.
+  task automatic scratch_run(string what);
+    int index [$];
+    logic [11:0] word;
+    ahb_acquire();
+    @(posedge clk_fabric);
+    ahb_ops.delete();
+    foreach (scratch_writes[i]) begin
+      word = {scratch_writes[i].addr[11:2], 2'b00};
+      index.push_back(ahb_ops.size());
+      ahb_push(1'b1, scratch_writes[i].addr, scratch_writes[i].size, scratch_writes[i].wdata);
+      ahb_push(1'b0, ADDR_SCRATCH, SIZE_WORD, '0);
+      if (word != ADDR_SCRATCH) begin
+        ahb_push(1'b0, word, SIZE_WORD, '0);
+      end
+    end
+    ahb_run_checked(what);
+    ahb_release();
+
+    foreach (scratch_writes[i]) begin
+      word = {scratch_writes[i].addr[11:2], 2'b00};
+      if (ahb_ops[index[i] + 1].rdata !== {24'h0, scratch_writes[i].scratch}) begin
+        fail($sformatf("%s: SCRATCH reads %h after writing %h to %h (size %0d), expected %h", what,
+                       ahb_ops[index[i] + 1].rdata, scratch_writes[i].wdata, scratch_writes[i].addr,
+                       scratch_writes[i].size, {24'h0, scratch_writes[i].scratch}));
+      end
+      if (word != ADDR_SCRATCH && ahb_ops[index[i] + 2].rdata !== 32'h0) begin
+        fail($sformatf("%s: %h reads %h after writing %h to %h (size %0d), expected 0", what, word,
+                       ahb_ops[index[i] + 2].rdata, scratch_writes[i].wdata, scratch_writes[i].addr,
+                       scratch_writes[i].size));
+      end
+    end
+    scratch_writes.delete();
+  endtask
+
+  task automatic run_scratch();
+    logic [31:0] earlier [5];
+    logic [7:0] value;
+    logic [11:0] other_addr [15];
+    logic [2:0] other_size [15];
+
+    // No test before this one in a run writes 0x020.
+    status_wait(STATUS_PENDING, 1'b0, 40, "before the SCRATCH writes");
+    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH before any write to it");
+    for (int field = 0; field < 5; field++) begin
+      reg_read(ADDR_SCALE + 12'(4 * field), earlier[field]);
+    end
+
+    // Word writes, and a walking one
+    scratch_push(ADDR_SCRATCH, SIZE_WORD, 32'h0000_00A5, 8'hA5);
+    scratch_push(ADDR_SCRATCH, SIZE_WORD, 32'hFFFF_FF5A, 8'h5A);
+    scratch_push(ADDR_SCRATCH, SIZE_WORD, 32'h1234_5678, 8'h78);
+    scratch_push(ADDR_SCRATCH, SIZE_WORD, 32'hFFFF_FFFF, 8'hFF);
+    scratch_push(ADDR_SCRATCH, SIZE_WORD, 32'h8000_0100, 8'h00);
+    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+      value = 8'h1 << bit_index;
+      scratch_push(ADDR_SCRATCH, SIZE_WORD, {~value, ~value, ~value, value}, value);
+    end
+    scratch_run("word writes to SCRATCH");
+
+    // Byte lanes. The other lanes carry other data, so that a write taken
+    // from the wrong lane shows.
+    scratch_push(ADDR_SCRATCH, SIZE_WORD, 32'h0000_005C, 8'h5C);
+    scratch_push(ADDR_SCRATCH, SIZE_BYTE, 32'hEEEE_EE96, 8'h96);
+    scratch_push(ADDR_SCRATCH + 12'd1, SIZE_BYTE, 32'h6969_6969, 8'h96);
+    scratch_push(ADDR_SCRATCH + 12'd2, SIZE_BYTE, 32'h6969_6969, 8'h96);
+    scratch_push(ADDR_SCRATCH + 12'd3, SIZE_BYTE, 32'h6969_6969, 8'h96);
+    scratch_push(ADDR_SCRATCH + 12'd2, SIZE_HALF, 32'h3C3C_3C3C, 8'h96);
+    scratch_push(ADDR_SCRATCH, SIZE_HALF, 32'hEEEE_1234, 8'h34);
+    scratch_push(ADDR_SCRATCH, SIZE_WORD, 32'hC3C3_C3C7, 8'hC7);
+    scratch_push(ADDR_SCRATCH, SIZE_BYTE, 32'hFFFF_FF00, 8'h00);
+    scratch_run("byte-lane writes to SCRATCH");
+
+    // A write of ones to SCRATCH neither commits nor changes another register.
+    ahb_acquire();
+    @(posedge clk_fabric);
+    ahb_ops.delete();
+    ahb_push(1'b1, ADDR_SCRATCH, SIZE_WORD, 32'hFFFF_FFFF);
+    ahb_push(1'b0, ADDR_STATUS, SIZE_WORD, '0);
+    for (int field = 0; field < 5; field++) begin
+      ahb_push(1'b0, ADDR_SCALE + 12'(4 * field), SIZE_WORD, '0);
+    end
+    ahb_run_checked("registers after a write to SCRATCH");
+    ahb_release();
+    if (ahb_ops[1].rdata[STATUS_PENDING]) begin
+      fail($sformatf("STATUS reads %h after writing ffffffff to 020 (size 2)", ahb_ops[1].rdata));
+    end
+    for (int field = 0; field < 5; field++) begin
+      if (ahb_ops[2 + field].rdata !== earlier[field]) begin
+        fail($sformatf("register %h reads %h after the writes to SCRATCH, %h before them", ahb_ops[2 + field].addr,
+                       ahb_ops[2 + field].rdata, earlier[field]));
+      end
+    end
+
+    // Writes elsewhere leave SCRATCH alone and read 0. SCRATCH gets a new
+    // value before each, so that every failure names its own write.
+    other_addr = '{12'h000, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
+                   12'h040, 12'h060, 12'hFE0, 12'hFC0, 12'h7E0, 12'h420, 12'h060};
+    other_size = '{SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_WORD,
+                   SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_HALF, SIZE_BYTE, SIZE_BYTE};
+    foreach (other_addr[i]) begin
+      value = 8'h30 + 8'(i);
+      scratch_push(ADDR_SCRATCH, SIZE_WORD, {24'h0, value}, value);
+      scratch_push(other_addr[i], other_size[i], (i == 0) ? 32'hFFFF_FF5A : 32'hFFFF_FFFF, value);
+    end
+    scratch_run("writes beside SCRATCH");
+
+    // A core reset alone keeps SCRATCH, a fabric reset clears it.
+    reg_write(ADDR_SCRATCH, 32'h0000_003C);
+    core_reset_pulse(0);
+    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'h3C, "SCRATCH after a core reset");
+    fabric_reset_pulse(3, 1'b0);
+    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after a fabric reset");
+    scratch_push(ADDR_SCRATCH, SIZE_WORD, 32'h0000_0069, 8'h69);
+    scratch_run("write to SCRATCH after the fabric reset");
+    final_status(1'b0);
+  endtask
+
   task automatic format_error_case(int edit, int edit_beat, int clear_style);
     plan_entry_t entry;
     int frame;
@@ -2135,6 +2277,7 @@
         "both_resets": run_both_resets();
         "ahb": run_ahb();
         "ahb_alias": run_ahb_alias();
+        "scratch": run_scratch();
         "extremes": run_plain("extremes", 85);
         "shift_clock": run_shift_clock();
         default: fail($sformatf("unknown run %s", tests[index]));
--- a/designs/bcjr_top.json
+++ b/designs/bcjr_top.json
@@ -83,7 +83,7 @@
       "+test=core_reset",
       "+test=fabric_reset",
       "+test=both_resets",
-      "+test=ahb,ahb_alias",
+      "+test=ahb,ahb_alias,scratch",
       "+test=extremes",
       "+test=shift_clock"
     ]
--- a/designs/bcjr_part.json
+++ b/designs/bcjr_part.json
@@ -67,7 +67,7 @@
       "+test=core_reset",
       "+test=fabric_reset",
       "+test=both_resets",
-      "+test=ahb,ahb_alias",
+      "+test=ahb,ahb_alias,scratch",
       "+test=extremes",
       "+test=shift_clock"
     ]
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -112,8 +112,8 @@
        a commit crosses; AHB transfers during and just after the reset
    * - ``both_resets``
      - both resets together from a state reached by random traffic
-   * - ``ahb``, then ``ahb_alias`` in the same run
-     - every register, byte-lane writes, unmapped addresses (0x20 to 0x3F,
+   * - ``ahb``, then ``ahb_alias`` and ``scratch`` in the same run
+     - every register, byte-lane writes, unmapped addresses (0x24 to 0x3F,
        and every offset from 0x40 up), commit while pending;
        ``STATUS.overflow`` reads 0 after reset and after a write of 1.
        ``ahb_alias``: writes to ``CTRL`` and ``STATUS`` at offsets above
@@ -122,8 +122,16 @@
        with no wait state, four 64-byte blocks above the map read 0, and
        the first 64 bytes behave as before. It fails on the RTL without
        ECO 1 (``STATUS`` reads ``00000105`` after a write of 1 to 0x040).
-       The two tests share one run, since a bench may have twelve runs at
-       most.
+       ``scratch``: ``SCRATCH`` reads back every value written to 0x020
+       (upper 24 bits 0), only writes that include byte lane 0 change it,
+       and a write to it neither commits nor changes another register.
+       Writes to ``CTRL``, to 0x024 to 0x03C and to 0x040, 0x060, 0x420,
+       0x7E0, 0xFC0 and 0xFE0 leave it as it was, and those offsets read 0.
+       A core reset keeps it and a fabric reset clears it. Every transfer
+       ends OKAY with no wait state. It fails on the RTL without ECO 2
+       (``SCRATCH`` reads ``00000000`` after a write of ``000000a5`` to
+       0x020). The three tests share one run, since a bench may have twelve
+       runs at most.
    * - ``extremes``
      - clipped branch metrics and wrapping state metrics
    * - ``shift_clock``
