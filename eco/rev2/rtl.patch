diff -ru a/rtl/xdp_encoder.sv b/rtl/xdp_encoder.sv
--- a/rtl/xdp_encoder.sv	2026-12-22 11:50:29.301009764 +0000
+++ b/rtl/xdp_encoder.sv	2026-12-22 12:11:30.710369620 +0000
@@ -149,6 +149,7 @@
   logic [1:0][1:0]     profile_x;
   logic [4:0]          bg_wait_limit;
   logic [1:0]          displaced;
+  logic [2:0]          pending_level;
 
   logic                unit_start;
   logic [1:0]          unit_slot;
@@ -216,6 +217,7 @@
     .profile_x          (profile_x),
     .bg_wait_limit      (bg_wait_limit),
     .displaced          (displaced),
+    .pending_level      (pending_level),
     .unit_start         (unit_start),
     .unit_slot          (unit_slot),
     .unit_column        (unit_column),
@@ -454,6 +456,7 @@
     .scan_en      (scan_en),
     .reserve      (pending_reserve),
     .free_count   (pending_free),
+    .level        (pending_level),
     .fill_valid   (fill_valid),
     .fill_keep    (fill_keep),
     .fill_data    (fill_data),
diff -ru a/rtl/xdp_pending.sv b/rtl/xdp_pending.sv
--- a/rtl/xdp_pending.sv	2026-12-22 11:50:29.301216691 +0000
+++ b/rtl/xdp_pending.sv	2026-12-22 12:11:30.709125330 +0000
@@ -13,6 +13,7 @@
   // reservations made by displacing grants
   input  logic [1:0]                reserve,
   output logic [2:0]                free_count,
+  output logic [2:0]                level,
 
   // displaced updates from the lanes
   input  logic [1:0]                fill_valid,
@@ -139,6 +140,16 @@
       reserved <= reserved + 3'(reserve) - 3'(fill_valid[0]) - 3'(fill_valid[1]);
   end
 
+  // Entries reserved or in use, registered beside the buffer for the
+  // register block, which stands far from it. A read therefore shows the
+  // level of the cycle before its access.
+  always_ff @(posedge clk) begin
+    if (reset)
+      level <= '0;
+    else
+      level <= 3'(ENTRIES) - free_count;
+  end
+
   always_ff @(posedge clk) begin
     if (reset)
       filled <= '0;
diff -ru a/rtl/xdp_regs.sv b/rtl/xdp_regs.sv
--- a/rtl/xdp_regs.sv	2026-12-22 11:50:29.301394235 +0000
+++ b/rtl/xdp_regs.sv	2026-12-22 12:11:30.709867417 +0000
@@ -32,6 +32,9 @@
   output logic [4:0]          bg_wait_limit,
   input  logic [1:0]          displaced,
 
+  // pending-buffer entries reserved or in use, one cycle late
+  input  logic [2:0]          pending_level,
+
   // unit outcomes from ingress
   input  logic                unit_start,
   input  logic [1:0]          unit_slot,
@@ -87,7 +90,7 @@
   // Encodings
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h5844_5031;
+  localparam logic [31:0] ID_VALUE = 32'h5844_5032;
 
   typedef enum logic [2:0] {
     SLOT_IDLE      = 3'd0,
@@ -131,6 +134,7 @@
   logic [9:0]              profile1;
   logic [4:0]              wait_limit;
   logic [15:0]             displace_count;
+  logic [2:0]              pending_peak;
 
   slot_state_t [3:0]       slot_state;
   logic [3:0]              slot_damaged;
@@ -174,6 +178,7 @@
   logic write_profile1;
   logic write_wait_limit;
   logic write_displace_count;
+  logic write_pending_level;
   logic wait_limit_legal;
   logic write_table_lo;
   logic write_table_hi;
@@ -192,6 +197,7 @@
   assign write_profile1   = write_access && (word == 10'h009);
   assign write_wait_limit = write_access && (word == 10'h00A);
   assign write_displace_count = write_access && (word == 10'h00B);
+  assign write_pending_level  = write_access && (word == 10'h005);
   assign write_table_lo   = write_access && (word == 10'h00C);
   assign write_table_hi   = write_access && (word == 10'h00D);
   assign write_table_ctrl = write_access && (word == 10'h00E);
@@ -786,6 +792,23 @@
       displace_count <= displace_sum[15:0];
   end
 
+  // pending-buffer peak
+  logic [2:0] peak_shown;
+
+  assign peak_shown = (pending_level > pending_peak) ? pending_level : pending_peak;
+
+  // A write takes the level that the access sees, and every later level
+  // then enters the peak, so a reservation or a retry in the cycle of the
+  // write is never lost from it.
+  always_ff @(posedge clk) begin
+    if (reset)
+      pending_peak <= '0;
+    else if (write_pending_level)
+      pending_peak <= pending_level;
+    else
+      pending_peak <= peak_shown;
+  end
+
   // table data, also loaded by a table read
   assign table_read_done = table_wait && table_done && !table_we;
 
@@ -835,6 +858,7 @@
         10'h001: read_value = {30'd0, spill_busy, close_busy};
         10'h002: read_value = {14'd0, event_bits};
         10'h003: read_value = {14'd0, irq_enable};
+        10'h005: read_value = {21'd0, peak_shown, 5'd0, pending_level};
         10'h006: read_value = {spill_addr_lo, 12'd0};
         10'h007: read_value = {24'd0, spill_addr_hi};
         10'h008: read_value = {22'd0, profile_x[0], profile_b[0]};
