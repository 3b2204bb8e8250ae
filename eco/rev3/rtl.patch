diff --git a/rtl/xdp_dispatch.sv b/rtl/xdp_dispatch.sv
index 184ba24..9d55592 100644
--- a/rtl/xdp_dispatch.sv
+++ b/rtl/xdp_dispatch.sv
@@ -27,6 +27,7 @@ module xdp_dispatch (
 
   // slot contexts
   input  logic [3:0]          slot_refilling,
+  input  logic [3:0]          slot_failed,
   input  logic [3:0]          slot_profile,
   input  logic [3:0][2:0]     slot_m,
   input  logic [3:0][3:0]     slot_written,
@@ -66,6 +67,25 @@ module xdp_dispatch (
   input  logic [1:0]          pending_done_slot
 );
 
+  // ==========================================================================
+  // FIFO head
+  // ==========================================================================
+
+  // An entry of a FAILED slot belongs to a unit accepted during the slot's
+  // refill. It counts as no update, so it leaves like a marker and changes
+  // no bank.
+  // Kept nets: update_wanted and pending_hit are logic that the routed
+  // database has, and update_live and busy add the new terms behind them.
+  // The ECO finds both by name and by simulation, so that it patches only
+  // the new terms.
+  (* keep *)
+  logic                  update_wanted;
+  (* keep *)
+  logic                  update_live;
+
+  assign update_wanted = head_update;
+  assign update_live   = update_wanted && !slot_failed[head_slot];
+
   // ==========================================================================
   // Table macros
   // ==========================================================================
@@ -97,7 +117,7 @@ module xdp_dispatch (
 
   assign word_ready   = (word_valid && (word_tag == head_tag)) || (load_q && (load_tag_q == head_tag));
   assign fast_read    = first_valid && fifo_empty;
-  assign late_read    = head_update && !word_ready && !load_q;
+  assign late_read    = update_live && !word_ready && !load_q;
   assign unit_read    = fast_read || late_read;
   assign read_slot    = fast_read ? first_slot : head_slot;
   assign read_column  = fast_read ? first_column : head_column;
@@ -212,11 +232,14 @@ module xdp_dispatch (
   // ==========================================================================
 
   // Blocks issue at most every other cycle, because each lane runs unit
-  // groups A and B in consecutive cycles. A block of the same slot and index
-  // as the last one waits until that one is written back or has its pending
-  // entry, which only a malformed unit can bring about. The head's update
-  // flag implies head_valid, which is left out of the decision because a
-  // marker's valid depends on the unit checks of the arriving beat.
+  // groups A and B in consecutive cycles. A block on the banks of the last
+  // one (same k[0]) waits until four cycles after it, which only a unit
+  // with an odd number of blocks brings about. A block of the same slot and
+  // index as the last one waits until that one is written back or has its
+  // pending entry, which only a malformed unit can bring about. The head's
+  // update flag implies head_valid, which is left out of the decision
+  // because a marker's valid depends on the unit checks of the arriving
+  // beat.
   logic                  issued_q;
   logic                  issued_last_q;
   logic                  marker_q;
@@ -224,7 +247,11 @@ module xdp_dispatch (
   logic [6:0]            last_block_q;
   logic [1:0]            end_slot_q;
   logic [2:0]            issue_age;
+  (* keep *)
   logic                  pending_hit;
+  logic                  bank_hazard;
+  (* keep *)
+  logic                  busy;
   logic                  row_hazard;
   logic                  blocked;
   logic                  marker_pop;
@@ -237,11 +264,13 @@ module xdp_dispatch (
     end
   end
 
-  assign row_hazard = (issue_age < 3'd4) && (last_slot_q == head_slot) && (last_block_q == head_block);
-  assign blocked    = issued_q || slot_refilling[head_slot] || pending_hit || row_hazard;
-  assign issue      = head_update && word_ready && !blocked;
-  assign marker_pop = head_valid && !head_update;
-  assign head_pop   = issue || marker_pop;
+  assign bank_hazard = (issue_age < 3'd3) && (last_block_q[0] == head_block[0]);
+  assign busy        = pending_hit || bank_hazard;
+  assign row_hazard  = (issue_age < 3'd4) && (last_slot_q == head_slot) && (last_block_q == head_block);
+  assign blocked     = issued_q || slot_refilling[head_slot] || busy || row_hazard;
+  assign issue       = update_live && word_ready && !blocked;
+  assign marker_pop  = head_valid && !update_live;
+  assign head_pop    = issue || marker_pop;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -256,7 +285,7 @@ module xdp_dispatch (
     else begin
       issued_q      <= issue;
       issued_last_q <= issue && head_last;
-      marker_q      <= marker_pop;
+      marker_q      <= marker_pop && head_last;
       if (issue) begin
         issue_age    <= '0;
         last_slot_q  <= head_slot;
diff --git a/rtl/xdp_encoder.sv b/rtl/xdp_encoder.sv
index b6cd1b6..fa7d00d 100644
--- a/rtl/xdp_encoder.sv
+++ b/rtl/xdp_encoder.sv
@@ -140,6 +140,7 @@ module xdp_encoder #(
 
   logic [3:0]          slot_accept;
   logic [3:0]          slot_refilling;
+  logic [3:0]          slot_failed;
   logic [3:0]          slot_profile;
   logic [3:0][4:0]     slot_n;
   logic [3:0][2:0]     slot_m;
@@ -164,6 +165,8 @@ module xdp_encoder #(
   logic [1:0]          written_slot;
   logic [3:0]          written_units;
   logic [3:0]          slot_quiet;
+  logic                first_valid;
+  logic [1:0]          first_slot;
 
   logic                table_req;
   logic                table_we;
@@ -208,6 +211,7 @@ module xdp_encoder #(
     .irq                (core_irq),
     .slot_accept        (slot_accept),
     .slot_refilling     (slot_refilling),
+    .slot_failed        (slot_failed),
     .slot_profile       (slot_profile),
     .slot_n             (slot_n),
     .slot_m             (slot_m),
@@ -230,6 +234,8 @@ module xdp_encoder #(
     .written_slot       (written_slot),
     .written_units      (written_units),
     .slot_quiet         (slot_quiet),
+    .first_valid        (first_valid),
+    .first_slot         (first_slot),
     .table_req          (table_req),
     .table_we           (table_we),
     .table_profile      (table_profile),
@@ -262,8 +268,6 @@ module xdp_encoder #(
   // Ingress and dispatch
   // ==========================================================================
 
-  logic                first_valid;
-  logic [1:0]          first_slot;
   logic [4:0]          first_column;
   logic                first_tag;
   logic                fifo_empty;
@@ -352,6 +356,7 @@ module xdp_encoder #(
     .first_tag          (first_tag),
     .fifo_empty         (fifo_empty),
     .slot_refilling     (slot_refilling),
+    .slot_failed        (slot_failed),
     .slot_profile       (slot_profile),
     .slot_m             (slot_m),
     .slot_written       (slot_written),
diff --git a/rtl/xdp_ingress.sv b/rtl/xdp_ingress.sv
index 2a94580..f6dcc75 100644
--- a/rtl/xdp_ingress.sv
+++ b/rtl/xdp_ingress.sv
@@ -178,6 +178,14 @@ module xdp_ingress #(
   logic                  beat_accepted;
   logic                  beat_tag;
   logic [31:0]           column_mask;
+  // Kept nets: each *_wanted term is logic that the routed database has,
+  // and its kept partner adds the terms behind it. The ECO finds both by
+  // name and by simulation, so that it patches only the new terms.
+  (* keep *)
+  logic                  mask_hit;
+  logic                  column_before;
+  (* keep *)
+  logic                  repeat_hit;
   logic [1:0]            outcome;
   logic                  length_error;
 
@@ -187,6 +195,12 @@ module xdp_ingress #(
   assign beat_slot    = unit_open ? open_slot : in_slot;
   assign beat_column  = unit_open ? open_column : in_column;
   assign column_mask  = {4'd0, slot_mask[in_slot]};
+  assign mask_hit     = column_mask[in_column];
+
+  // The register block sets a unit's column in the mask two edges after its
+  // first beat, so the unit accepted in the cycle before is checked here.
+  assign column_before = unit_start && (unit_outcome == 2'd0) && (unit_slot == in_slot) && (unit_column == in_column);
+  assign repeat_hit    = mask_hit || column_before;
 
   // not_open, column_range, column_repeat, in that order
   always_comb begin
@@ -194,7 +208,7 @@ module xdp_ingress #(
       outcome = 2'd1;
     else if (in_column >= slot_n[in_slot])
       outcome = 2'd2;
-    else if (column_mask[in_column])
+    else if (repeat_hit)
       outcome = 2'd3;
     else
       outcome = 2'd0;
diff --git a/rtl/xdp_regs.sv b/rtl/xdp_regs.sv
index a2e4fe0..9fb2aca 100644
--- a/rtl/xdp_regs.sv
+++ b/rtl/xdp_regs.sv
@@ -20,6 +20,7 @@ module xdp_regs (
   // slot contexts
   output logic [3:0]          slot_accept,
   output logic [3:0]          slot_refilling,
+  output logic [3:0]          slot_failed,
   output logic [3:0]          slot_profile,
   output logic [3:0][4:0]     slot_n,
   output logic [3:0][2:0]     slot_m,
@@ -50,6 +51,8 @@ module xdp_regs (
   input  logic [1:0]          written_slot,
   input  logic [3:0]          written_units,
   input  logic [3:0]          slot_quiet,
+  input  logic                first_valid,
+  input  logic [1:0]          first_slot,
 
   // table access, served by dispatch
   output logic                table_req,
@@ -232,7 +235,18 @@ module xdp_regs (
   logic [1:0]  command_slot;
   slot_state_t command_state;
   logic        command_idle_or_failed;
+  // Kept nets: command_cfg_valid and quiet_counted are logic that the
+  // routed database has, and command_ready and command_quiet add the new
+  // terms behind them. The ECO finds both by name and by simulation, so
+  // that it patches only the new terms.
+  (* keep *)
   logic        command_cfg_valid;
+  (* keep *)
+  logic        quiet_counted;
+  (* keep *)
+  logic        command_quiet;
+  (* keep *)
+  logic        command_ready;
   logic [27:0] column_fill;
   logic        mask_complete;
   logic        accept_open;
@@ -256,12 +270,17 @@ module xdp_regs (
 
   assign mask_complete = ((slot_mask[command_slot] & column_fill) == column_fill) && !slot_damaged[command_slot];
 
-  assign accept_open     = write_command && (command_op == OP_OPEN) && command_idle_or_failed && command_cfg_valid;
+  // A unit whose first beat is in its check is not counted yet, but counts
+  // against a command executed in the same cycle.
+  assign quiet_counted   = slot_quiet[command_slot];
+  assign command_quiet   = quiet_counted && !(first_valid && (first_slot == command_slot));
+  assign command_ready   = command_cfg_valid && command_quiet;
+  assign accept_open     = write_command && (command_op == OP_OPEN) && command_idle_or_failed && command_ready;
   assign accept_close    = write_command && (command_op == OP_CLOSE) && (command_state == SLOT_OPEN) && mask_complete;
   assign close_refused   = write_command && (command_op == OP_CLOSE) && (command_state == SLOT_OPEN) && !mask_complete;
   assign accept_evict    = write_command && (command_op == OP_EVICT) && (command_state == SLOT_OPEN);
-  assign accept_refill   = write_command && (command_op == OP_REFILL) && command_idle_or_failed && command_cfg_valid;
-  assign accept_release  = write_command && (command_op == OP_RELEASE) && ((command_state == SLOT_OPEN) || (command_state == SLOT_FAILED)) && slot_quiet[command_slot];
+  assign accept_refill   = write_command && (command_op == OP_REFILL) && command_idle_or_failed && command_ready;
+  assign accept_release  = write_command && (command_op == OP_RELEASE) && ((command_state == SLOT_OPEN) || (command_state == SLOT_FAILED)) && command_quiet;
   assign command_refused = write_command && !(accept_open || accept_close || accept_evict || accept_refill || accept_release);
 
   // mask writes
@@ -461,6 +480,7 @@ module xdp_regs (
     logic               close_here;
     logic               spill_here;
     logic               unit_here;
+    logic               refill_failed;
     logic [6:0]         error_set;
     logic               context_load;
     logic               mask_enable;
@@ -477,11 +497,13 @@ module xdp_regs (
     logic [2:0]         m_q;
     logic [39:12]       spill_addr_q;
     logic [27:0]        mask_q;
+    logic [27:0]        refill_mask_q;
 
-    assign command_here = (command_slot == 2'(s));
-    assign close_here   = close_finish && (close_slot == 2'(s));
-    assign spill_here   = spill_finish && (spill_slot == 2'(s));
-    assign unit_here    = unit_start && (unit_slot == 2'(s));
+    assign command_here  = (command_slot == 2'(s));
+    assign close_here    = close_finish && (close_slot == 2'(s));
+    assign spill_here    = spill_finish && (spill_slot == 2'(s));
+    assign unit_here     = unit_start && (unit_slot == 2'(s));
+    assign refill_failed = spill_here && spill_refill && spill_error;
 
     // state
     always_ff @(posedge clk) begin
@@ -507,6 +529,7 @@ module xdp_regs (
 
     assign slot_accept[s]    = (slot_state[s] == SLOT_OPEN) || (slot_state[s] == SLOT_REFILLING);
     assign slot_refilling[s] = (slot_state[s] == SLOT_REFILLING);
+    assign slot_failed[s]    = (slot_state[s] == SLOT_FAILED);
 
     // written bits and damage
     always_ff @(posedge clk) begin
@@ -615,7 +638,18 @@ module xdp_regs (
     assign slot_spill_addr[s] = spill_addr_q;
 
     // received-column mask
-    assign mask_enable = reset || (command_here && accept_open) || mask_load[s] || (unit_here && (unit_outcome == 2'd0));
+    // A failed refill takes the mask back to its value at REFILL, because the
+    // units accepted during the refill are dropped. The copy follows the mask
+    // until the slot enters REFILLING, since neither a unit nor a mask write
+    // can change the mask in the cycle of REFILL. A unit that ends its check
+    // as the refill fails is one of the dropped units, so FAILED sets no
+    // column.
+    always_ff @(posedge clk) begin
+      if (!slot_refilling[s])
+        refill_mask_q <= mask_q;
+    end
+
+    assign mask_enable = reset || (command_here && accept_open) || mask_load[s] || refill_failed || (unit_here && (unit_outcome == 2'd0) && (slot_state[s] != SLOT_FAILED));
 
     xdp_clock_gate u_gate_mask (
       .clk         (clk),
@@ -629,6 +663,8 @@ module xdp_regs (
         mask_q <= '0;
       else if (mask_load[s])
         mask_q <= wdata[27:0];
+      else if (refill_failed)
+        mask_q <= refill_mask_q;
       else
         mask_q[unit_column] <= 1'b1;
     end
