diff -ruN a/tb/xdp_model_pkg.sv b/tb/xdp_model_pkg.sv
--- a/tb/xdp_model_pkg.sv	2026-12-22 19:46:39.289055266 +0000
+++ b/tb/xdp_model_pkg.sv	2026-12-22 19:46:39.292196125 +0000
@@ -60,6 +60,13 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Identification
+  // --------------------------------------------------------------------------
+
+  // The low byte is the design revision in ASCII, '2' from release 1.1
+  localparam bit [31:0] ID_VALUE = 32'h5844_5032;
+
+  // --------------------------------------------------------------------------
   // Bank arbitration registers
   // --------------------------------------------------------------------------
 
@@ -79,6 +86,30 @@
     return count + displaced;
   endfunction
 
+  // PENDING_LEVEL holds level in bits 2:0 and peak in bits 10:8
+  localparam int        PENDING_ENTRIES      = 4;
+  localparam bit [31:0] PENDING_LEVEL_FIELDS = 32'h0000_0707;
+
+  function automatic bit [31:0] pending_level_value(int level, int peak);
+    return (32'(peak) << 8) | 32'(level);
+  endfunction
+
+  function automatic int pending_level_of(bit [31:0] value);
+    return int'(value[2:0]);
+  endfunction
+
+  function automatic int pending_peak_of(bit [31:0] value);
+    return int'(value[10:8]);
+  endfunction
+
+  // A write restarts the peak from the level of its own cycle. Otherwise
+  // the peak only grows.
+  function automatic int pending_peak_after(int peak, int level, bit write);
+    if (write)
+      return level;
+    return (level > peak) ? level : peak;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Unit data
   // --------------------------------------------------------------------------
diff -ruN a/tb/xdp_tb.sv b/tb/xdp_tb.sv
--- a/tb/xdp_tb.sv	2026-12-22 19:46:39.289339328 +0000
+++ b/tb/xdp_tb.sv	2026-12-22 19:46:42.190921168 +0000
@@ -23,6 +23,7 @@
   localparam bit [11:0] ADDR_EVENT      = 12'h008;
   localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h00c;
   localparam bit [11:0] ADDR_COMMAND    = 12'h010;
+  localparam bit [11:0] ADDR_PENDING    = 12'h014;
   localparam bit [11:0] ADDR_SPILL_LO   = 12'h018;
   localparam bit [11:0] ADDR_SPILL_HI   = 12'h01c;
   localparam bit [11:0] ADDR_PROFILE0   = 12'h020;
@@ -1201,6 +1202,96 @@
       fail($sformatf("%0d updates displaced, the run needs at least %0d to reach the pending buffer", count, displace_minimum));
   endtask
 
+  // ---------------------------------------------------------------- PENDING_LEVEL
+  // The peak only grows between writes, so no read may show a peak below
+  // the largest level or peak read since the last write or core reset. The
+  // level in the cycle of a write is not seen from the port, so 0 stands
+  // for it.
+  int pending_floor       = 0;
+  int pending_reads       = 0;
+  int pending_level_max   = 0;
+  int pending_peak_max    = 0;
+  // Streams without writes to PENDING_LEVEL whose peak reached a full
+  // buffer; whether one stream fills it depends on the random write
+  // channel, so a test asks it of one of its streams
+  int pending_full_streams = 0;
+  int pending_clears      = 0;
+  int pending_busy_clears = 0;
+  int pending_rises       = 0;
+  int pending_drops       = 0;
+  bit pending_probe_on    = 1'b0;
+  bit pending_probe_busy  = 1'b0;
+
+  task automatic check_pending(bit [31:0] value, string what);
+    int level = pending_level_of(value);
+    int peak  = pending_peak_of(value);
+    pending_reads++;
+    if ((value & ~PENDING_LEVEL_FIELDS) != 0)
+      fail($sformatf("%s: PENDING_LEVEL reads %h, bits other than level (2:0) and peak (10:8) set", what, value));
+    if (level > PENDING_ENTRIES || peak > PENDING_ENTRIES)
+      fail($sformatf("%s: PENDING_LEVEL reads level %0d peak %0d, the pending buffer has %0d entries",
+                     what, level, peak, PENDING_ENTRIES));
+    if (peak < level)
+      fail($sformatf("%s: PENDING_LEVEL reads peak %0d below level %0d; a read never shows a peak below its level (interface section 3.9)",
+                     what, peak, level));
+    if (peak < pending_floor)
+      fail($sformatf("%s: PENDING_LEVEL peak %0d, yet a level or peak of %0d was read since the last write to it; the peak only grows between writes (interface section 3.9)",
+                     what, peak, pending_floor));
+    pending_floor = pending_peak_after(pending_floor, peak, 1'b0);
+    if (level > pending_level_max)
+      pending_level_max = level;
+    if (peak > pending_peak_max)
+      pending_peak_max = peak;
+  endtask
+
+  task automatic read_pending(string what, output bit [31:0] value);
+    reg_read(ADDR_PENDING, value);
+    check_pending(value, what);
+  endtask
+
+  task automatic clear_pending_peak(bit [31:0] data);
+    reg_write(ADDR_PENDING, data);
+    pending_floor = pending_peak_after(pending_floor, 0, 1'b1);
+    pending_clears++;
+  endtask
+
+  // Reads PENDING_LEVEL over and over while the probe is on, at a spacing
+  // that steps through eight phases of fw_clk. With clears set, each try is
+  // a read, a write and a read, so that writes land on reservations and
+  // retries at many points of the stream.
+  task automatic pending_probe(bit clears);
+    bit [31:0] earlier;
+    bit [31:0] later;
+    pending_probe_busy = 1'b1;
+    while (pending_probe_on) begin
+      read_pending("PENDING_LEVEL under displacements", earlier);
+      if (clears) begin
+        clear_pending_peak(32'(pending_clears));
+        read_pending("PENDING_LEVEL after a write under displacements", later);
+        if (pending_level_of(earlier) != 0 || pending_level_of(later) != 0)
+          pending_busy_clears++;
+        if (pending_peak_of(later) > pending_level_of(later))
+          pending_rises++;
+        if (pending_peak_of(later) < pending_peak_of(earlier))
+          pending_drops++;
+      end
+      repeat (pending_reads % 8) @(posedge fw_clk);
+    end
+    pending_probe_busy = 1'b0;
+  endtask
+
+  task automatic start_pending_probe(bit clears);
+    pending_probe_on = 1'b1;
+    fork
+      pending_probe(clears);
+    join_none
+  endtask
+
+  task automatic stop_pending_probe();
+    pending_probe_on = 1'b0;
+    wait (!pending_probe_busy);
+  endtask
+
   // ==========================================================================
   // Resets
   // ==========================================================================
@@ -1211,7 +1302,8 @@
     #(clk_period_ns * 0.37);
     rst_n = 1'b0;
     core_resets++;
-    wait_limit = WAIT_LIMIT_RESET;
+    wait_limit    = WAIT_LIMIT_RESET;
+    pending_floor = 0;
     repeat (edges) @(posedge clk);
     #(clk_period_ns * 0.61);
     rst_n = 1'b1;
@@ -1227,7 +1319,7 @@
     rst_n    = 1'b1;
     fw_rst_n = 1'b1;
     repeat (4) @(posedge fw_clk);
-    expect_reg(ADDR_ID, 32'h5844_5031, "ID after reset");
+    expect_reg(ADDR_ID, ID_VALUE, "ID after reset");
     reg_write(ADDR_IRQ_ENABLE, EV_ALL);
   endtask
 
@@ -1656,10 +1748,13 @@
     int          waited;
 
     // register map
-    expect_reg(12'h014, 0, "unlisted address");
+    expect_reg(ADDR_PENDING, 0, "PENDING_LEVEL after reset");
+    reg_write(ADDR_PENDING, 32'hffff_ffff);
+    expect_reg(ADDR_PENDING, 0, "PENDING_LEVEL after a write with the pending buffer empty");
+    expect_reg(12'h03c, 0, "unlisted address");
     expect_reg(12'h0fc, 0, "unlisted address");
-    reg_write(12'h014, 32'hffff_ffff);
-    expect_reg(12'h014, 0, "write to an unlisted address");
+    reg_write(12'h03c, 32'hffff_ffff);
+    expect_reg(12'h03c, 0, "write to an unlisted address");
     reg_write(ADDR_SPILL_LO, 32'hffff_ffff);
     expect_reg(ADDR_SPILL_LO, 32'hffff_f000, "SPILL_ADDR_LO reserved bits");
     reg_write(ADDR_SPILL_HI, 32'hffff_ffff);
@@ -1926,7 +2021,7 @@
     expect_reg(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after core reset");
     expect_reg(ADDR_PROFILE0, 0, "PROFILE0 after core reset");
     expect_reg(slot_reg(1, SLOT_MASK), 0, "SLOT1_MASK after core reset");
-    expect_reg(ADDR_ID, 32'h5844_5031, "ID after core reset");
+    expect_reg(ADDR_ID, ID_VALUE, "ID after core reset");
     reg_write(ADDR_IRQ_ENABLE, EV_ALL);
     write_profile(0, 77, 2);
     write_table(0, TABLE_FULL_A, 4);
@@ -2012,8 +2107,9 @@
 
     // first cycle after reset: a register access and the rest of the unit
     reg_read(ADDR_ID, value);
-    if (value !== 32'h5844_5031)
+    if (value !== ID_VALUE)
       fail($sformatf("ID read in the first cycle after core reset gave %h", value));
+    expect_reg(ADDR_PENDING, 0, "PENDING_LEVEL after core reset");
     if (!early_done || ack_rise_time < core_release_time)
       fail("register read raised in core reset was acknowledged before the reset ended (interface section 6)");
     wait_units(last, "rest of the unit after reset");
@@ -2042,9 +2138,10 @@
     while (wr_valid)
       @(posedge clk);
     core_reset(12);
-    reg_read(ADDR_ID, value);
-    if (value !== 32'h5844_5031)
-      fail($sformatf("ID read in the first cycle after core reset gave %h", value));
+    reg_read(ADDR_PENDING, value);
+    if (value !== 0)
+      fail($sformatf("PENDING_LEVEL read in the first cycle after core reset gave %h, expected 0", value));
+    expect_reg(ADDR_ID, ID_VALUE, "ID after the second core reset");
     reset_config();
     open_stripe(0, w);
     host_hold = 1'b0;
@@ -2177,8 +2274,9 @@
     wait_started(last - 3, "stream");
     fw_reset_during(1'b0, slot_reg(1, SLOT_STATUS), 0, 1'b0);
     reg_read(ADDR_ID, value);
-    if (value !== 32'h5844_5031)
+    if (value !== ID_VALUE)
       fail($sformatf("ID read in the first cycle after firmware reset gave %h", value));
+    expect_reg(ADDR_PENDING, 0, "PENDING_LEVEL after a firmware reset with nothing displaced");
     expect_reg(ADDR_IRQ_ENABLE, EV_ALL, "IRQ_ENABLE kept over a firmware reset");
     expect_reg(ADDR_EVENT, EV_CMD_REFUSED, "EVENT kept over a firmware reset", EV_CMD_REFUSED);
     reg_write(ADDR_EVENT, EV_CMD_REFUSED);
@@ -2306,12 +2404,22 @@
   // Slots 1 and 2 take three columns each at the reset limit. Then, at a
   // wait limit of 1, slots 0 and 3 take a stream while slot 1 is closed and
   // read out and slot 2 is evicted. The count must grow in every unit.
-  task automatic stream_under_background(input bit check_rate, input int write_ready, output stripe e1,
-                                         output stripe e2, output stripe s0, output stripe s3, output bit [27:0] mask);
+  //
+  // PENDING_LEVEL is read all through the stream. With pending_clears set
+  // the reads alternate with writes to it; otherwise the peak is written
+  // once before the stream and must reach a full buffer by its end.
+  task automatic stream_under_background(input bit check_rate, input int write_ready, input bit pending_clears,
+                                         output stripe e1, output stripe e2, output stripe s0, output stripe s3,
+                                         output bit [27:0] mask);
     int unsigned first;
     int unsigned last;
     int          count;
     int          samples [$];
+    bit [31:0]   value;
+    int          reads;
+    int          busy_clears;
+    int          rises;
+    int          drops;
 
     write_profile(0, 37, 1);
     write_profile(1, 90, 2);
@@ -2346,6 +2454,16 @@
     open_stripe(3, s3);
     settle();
     write_wait_limit(1);
+    clear_pending_peak(32'hffff_ffff);
+    read_pending("PENDING_LEVEL before the stream", value);
+    if (value !== 0)
+      fail($sformatf("PENDING_LEVEL reads %h before the stream, with nothing displaced since the write", value));
+    reads             = pending_reads;
+    busy_clears       = pending_busy_clears;
+    rises             = pending_rises;
+    drops             = pending_drops;
+    pending_level_max = 0;
+    pending_peak_max  = 0;
 
     host_idle_percent = 0;
     measure_blocks    = 1'b1;
@@ -2361,12 +2479,14 @@
     wait_started(first + 1, "second unit of the stream");
     close_stripe(1);
     evict_stripe(2, displace_address[2]);
+    start_pending_probe(pending_clears);
     for (int unsigned unit = first + 3; unit <= last; unit++) begin
       wait_started(unit, "stream");
       read_displaced(count);
       samples.push_back(count);
     end
     wait_units(last, "stream end");
+    stop_pending_probe();
     measure_blocks = 1'b0;
     read_displaced(count);
     samples.push_back(count);
@@ -2384,6 +2504,31 @@
     finish_close(1);
     finish_evict(2, e2, displace_address[2], mask);
 
+    // drained buffer
+    read_pending("PENDING_LEVEL once the stream has drained", value);
+    note($sformatf("PENDING_LEVEL over the stream: %0d reads, largest level %0d, largest peak %0d, %0s",
+                   pending_reads - reads, pending_level_max, pending_peak_max,
+                   pending_clears ? $sformatf("%0d writes with the buffer in use, %0d peaks above the level after a write, %0d writes lowering the peak",
+                                              pending_busy_clears - busy_clears, pending_rises - rises, pending_drops - drops)
+                                  : $sformatf("peak %0d at the end", pending_peak_of(value))));
+    if (pending_level_of(value) != 0)
+      fail($sformatf("PENDING_LEVEL level %0d once the stream, the close and the eviction have ended; every pending entry is written back before a slot is quiet (interface section 3.8)",
+                     pending_level_of(value)));
+    if (!pending_clears && pending_peak_of(value) < pending_level_max)
+      fail($sformatf("PENDING_LEVEL peak %0d after a stream at wait limit 1 in which a read showed level %0d",
+                     pending_peak_of(value), pending_level_max));
+    if (!pending_clears && pending_peak_of(value) > PENDING_ENTRIES)
+      fail($sformatf("PENDING_LEVEL peak %0d after a stream at wait limit 1, more than the %0d entries",
+                     pending_peak_of(value), PENDING_ENTRIES));
+    if (!pending_clears && pending_peak_of(value) == PENDING_ENTRIES)
+      pending_full_streams++;
+    if (pending_clears && pending_busy_clears == busy_clears)
+      fail("no write to PENDING_LEVEL found the pending buffer in use during the stream");
+    clear_pending_peak(32'h0);
+    read_pending("PENDING_LEVEL after a write with the buffer drained", value);
+    if (value !== 0)
+      fail($sformatf("PENDING_LEVEL reads %h after a write with the buffer drained; a write sets the peak to the level, here 0 (interface section 3.9)", value));
+
     read_displaced(count);
     note($sformatf("stream under readout and eviction: %0d displacements", count));
     if (count < 100)
@@ -2403,9 +2548,10 @@
     // Whether a pending entry waits long enough to hold the next unit of its
     // slot depends on how the engines' requests fall against the lanes, so
     // the stream is repeated with four write channel rates.
-    displace_minimum = 400;
+    displace_minimum     = 400;
+    pending_full_streams = 0;
     foreach (write_ready[i]) begin
-      stream_under_background(1'b1, write_ready[i], e1, e2, s0, s3, mask);
+      stream_under_background(1'b1, write_ready[i], i % 2 == 1, e1, e2, s0, s3, mask);
       write_wait_limit(WAIT_LIMIT_RESET);
       close_stripe(0);
       close_stripe(3);
@@ -2415,6 +2561,8 @@
       displaced_earlier += count;
       reg_write(ADDR_DISPLACED, 32'h0);
     end
+    if (pending_full_streams == 0)
+      fail($sformatf("no stream at wait limit 1 left PENDING_LEVEL's peak at %0d, a full pending buffer", PENDING_ENTRIES));
     wind_down();
   endtask
 
@@ -2521,10 +2669,13 @@
     bit [27:0]   mask;
     bit [27:0]   e2_mask;
     bit [31:0]   limit_writes [8] = '{32'h0, 32'h1, 32'h11, 32'hffff_ffe7, 32'h1f, 32'h20, 32'h10, 32'h2};
+    bit [31:0]   value;
+    bit [31:0]   pending_before;
 
     // registers
     expect_reg(ADDR_WAIT_LIMIT, 32'(WAIT_LIMIT_RESET), "WAIT_LIMIT after reset");
     expect_reg(ADDR_DISPLACED, 32'(displace_count_after(0, 0)), "DISPLACE_COUNT after reset");
+    expect_reg(ADDR_PENDING, pending_level_value(0, 0), "PENDING_LEVEL after reset");
     foreach (limit_writes[i])
       write_wait_limit(limit_writes[i]);
     expect_reg(ADDR_WAIT_LIMIT, 32'(wait_limit), "WAIT_LIMIT read twice");
@@ -2532,8 +2683,11 @@
     expect_reg(ADDR_DISPLACED, 0, "DISPLACE_COUNT after a write with no displacement");
     write_wait_limit(WAIT_LIMIT_RESET);
 
-    displace_minimum = 200;
-    stream_under_background(1'b0, 25, e1, e2, s0, s3, e2_mask);
+    displace_minimum     = 200;
+    pending_full_streams = 0;
+    stream_under_background(1'b0, 25, 1'b0, e1, e2, s0, s3, e2_mask);
+    if (pending_full_streams == 0)
+      fail($sformatf("the stream at wait limit 1 left PENDING_LEVEL's peak below %0d, a full pending buffer", PENDING_ENTRIES));
 
     // The host pauses now and then from here on, so that the lanes' bank
     // pattern also moves against the engines
@@ -2593,6 +2747,20 @@
       fail($sformatf("%0d updates displaced after the limit went back to %0d", count - start_count, WAIT_LIMIT_RESET));
     finish_evict(2, e2, displace_address[2], mask);
     finish_close(1);
+
+    // A firmware reset with a read in flight leaves the level and the peak
+    // of the updates displaced under B1 and E2
+    read_pending("PENDING_LEVEL before a firmware reset", pending_before);
+    if (pending_peak_of(pending_before) == 0 || pending_level_of(pending_before) != 0)
+      fail($sformatf("PENDING_LEVEL reads %h after the displacements under B1 and E2 have drained, expected a peak above 0 and level 0",
+                     pending_before));
+    fw_reset_during(1'b0, ADDR_PENDING, 0, 1'b0);
+    reg_read(ADDR_PENDING, value);
+    if (value !== pending_before)
+      fail($sformatf("PENDING_LEVEL read in the first cycle after a firmware reset gave %h, %h before it; a firmware reset alone changes neither level nor peak (interface sections 3.9 and 6)",
+                     value, pending_before));
+    check_pending(value, "PENDING_LEVEL after a firmware reset");
+
     refill_at_raised_limit(e2, mask);
     wind_down();
 
@@ -2600,7 +2768,14 @@
     read_displaced(count);
     displaced_earlier += count;
     write_wait_limit(5);
+    read_pending("PENDING_LEVEL before a core reset", pending_before);
+    if (pending_peak_of(pending_before) == 0)
+      fail("PENDING_LEVEL peak 0 after the displacements under the readout of G3 and the refill of E2");
     core_reset(8);
+    reg_read(ADDR_PENDING, value);
+    if (value !== 0)
+      fail($sformatf("PENDING_LEVEL read in the first cycle after a core reset gave %h (%h before it), expected 0; a core reset clears level and peak (interface section 3.9)",
+                     value, pending_before));
     repeat (8) @(posedge clk);
     expect_reg(ADDR_WAIT_LIMIT, 32'(wait_limit), "WAIT_LIMIT after core reset");
     expect_reg(ADDR_DISPLACED, 0, "DISPLACE_COUNT after core reset");
diff -ruN a/tb/xdp_xcheck_tb.sv b/tb/xdp_xcheck_tb.sv
--- a/tb/xdp_xcheck_tb.sv	2026-12-22 19:46:39.289527752 +0000
+++ b/tb/xdp_xcheck_tb.sv	2026-12-22 19:46:39.292972200 +0000
@@ -20,7 +20,7 @@
   localparam int  ACK_TIMEOUT   = 200;
 
   localparam bit [11:0] ADDR_ID = 12'h000;
-  localparam bit [31:0] ID      = 32'h5844_5031;
+  localparam bit [31:0] ID      = 32'h5844_5032;
 
   // ==========================================================================
   // Clocks, resets and idle inputs
