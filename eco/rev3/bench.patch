diff -ruN a/tb/xdp_model_pkg.sv b/tb/xdp_model_pkg.sv
--- a/tb/xdp_model_pkg.sv	2026-12-23 08:43:09.482909560 +0000
+++ b/tb/xdp_model_pkg.sv	2026-12-23 08:43:09.484934177 +0000
@@ -158,6 +158,12 @@
     block_t      expected [4][BLOCKS];
     block_t      received [4][BLOCKS];
 
+    // Columns and accumulators as REFILL found them
+    bit          refill_column_in      [COLUMNS];
+    bit          refill_column_dropped [COLUMNS];
+    int unsigned refill_column_tag     [COLUMNS];
+    block_t      refill_acc            [4][BLOCKS];
+
     function new(string name, int unsigned tag, int profile, int n, int m, int b, int x);
       this.name    = name;
       this.tag     = tag;
@@ -229,6 +235,30 @@
       column_tag[column]     = data_tag;
     endfunction
 
+    function void start_refill();
+      refill_column_in      = column_in;
+      refill_column_dropped = column_dropped;
+      refill_column_tag     = column_tag;
+      refill_acc            = acc;
+    endfunction
+
+    // A good refill sets all four written bits, whatever m is
+    function void end_refill();
+      written = 4'hF;
+    endfunction
+
+    // A failed refill drops every unit accepted since REFILL and takes its
+    // column out of the mask, so the stripe is as REFILL found it. The
+    // written bits stay clear, and the accumulators stand for the memory
+    // copy that the next good refill loads.
+    function void fail_refill();
+      column_in      = refill_column_in;
+      column_dropped = refill_column_dropped;
+      column_tag     = refill_column_tag;
+      acc            = refill_acc;
+      written        = '0;
+    endfunction
+
     function void solve_parity();
       block_t p [4];
       for (int k = 0; k < BLOCKS; k++) begin
diff -ruN a/tb/xdp_tb.sv b/tb/xdp_tb.sv
--- a/tb/xdp_tb.sv	2026-12-23 08:43:09.483155153 +0000
+++ b/tb/xdp_tb.sv	2026-12-23 08:43:09.484976569 +0000
@@ -294,6 +294,7 @@
   int unsigned units_completed    = 0;
   int unsigned units_started      = 0;
   int          host_beat_index    = 0;
+  longint      unit_start_cycle [int unsigned];
 
   bit          measure_blocks     = 1'b0;
   longint      measured_blocks    = 0;
@@ -362,6 +363,7 @@
   axi_beat_t     w_queue  [$];
   axi_response_t b_queue  [$];
   axi_burst_t    ar_queue [$];
+  longint        ar_due   [$];
   int            w_beat            = 0;
   int            r_beat            = 0;
   longint        r_due             = 0;
@@ -373,6 +375,11 @@
   int            r_error_burst     = -1;
   int            axi_ready_percent = 100;
   int            axi_delay_max     = 3;
+  // A read error burst answers SLVERR on beat r_error_beat alone, or on
+  // every beat at -1. A read latency of 0 times bursts by axi_delay_max alone.
+  int            r_error_beat      = -1;
+  int            read_latency_min  = 0;
+  int            read_latency_max  = 0;
   bit            write_base_valid  = 1'b0;
   bit [39:0]     write_next        = '0;
   bit            aw_held           = 1'b0;
@@ -556,8 +563,10 @@
       pt_expect.push_back(beat_record);
       beats_accepted++;
       host_beat_index = int'(beat.index);
-      if (beat.index == 0)
+      if (beat.index == 0) begin
         units_started++;
+        unit_start_cycle[units_started] = cycle;
+      end
       if (beat.tail)
         units_completed++;
       if (measure_blocks && beat.index[0]) begin
@@ -661,6 +670,7 @@
       w_queue.delete();
       b_queue.delete();
       ar_queue.delete();
+      ar_due.delete();
       w_beat           = 0;
       r_beat           = 0;
       writes_open      = 0;
@@ -759,6 +769,7 @@
       if (ar_queue.size() == 0)
         r_due = cycle + $urandom_range(axi_delay_max);
       ar_queue.push_back(burst);
+      ar_due.push_back((read_latency_max > 0) ? cycle + $urandom_range(read_latency_max, read_latency_min) : 0);
       read_bursts++;
       reads_open++;
       if (reads_open > 4)
@@ -773,16 +784,17 @@
         r_beat = 0;
         reads_open--;
         void'(ar_queue.pop_front());
+        void'(ar_due.pop_front());
         r_due = cycle + $urandom_range(axi_delay_max);
       end
     end
-    if ((!axi_rvalid || axi_rready === 1'b1) && ar_queue.size() > 0 && cycle >= r_due &&
+    if ((!axi_rvalid || axi_rready === 1'b1) && ar_queue.size() > 0 && cycle >= r_due && cycle >= ar_due[0] &&
         $urandom_range(99) < axi_ready_percent) begin
       burst   = ar_queue[0];
       address = burst.address + 40'(32 * r_beat);
       axi_rvalid <= 1'b1;
       axi_rdata  <= dram_read(address);
-      axi_rresp  <= burst.error ? 2'b10 : 2'b00;
+      axi_rresp  <= (burst.error && (r_error_beat < 0 || r_beat == r_error_beat)) ? 2'b10 : 2'b00;
       axi_rlast  <= (r_beat == 15);
     end
 
@@ -1155,6 +1167,8 @@
     end
     else begin
       expect_reg(slot_reg(slot, SLOT_STATUS), 32'h0f1, $sformatf("slot %0d open with all written bits after refill", slot), 32'h0f7);
+      if (slot_stripe[slot] != null)
+        slot_stripe[slot].end_refill();
       refills_done++;
     end
   endtask
@@ -1166,6 +1180,21 @@
                {what, ": state and written bits"}, 32'h0f7);
   endtask
 
+  // Sends a column right after REFILL. The unit waits in the update FIFO
+  // until the refill ends good, and its column must then still be in the mask.
+  task automatic unit_during_refill(int slot, int column);
+    stripe       st = slot_stripe[slot];
+    int unsigned unit;
+
+    unit = send_column(st, column);
+    wait_started(unit, $sformatf("column %0d of %s during the refill", column, st.name));
+    expect_state(slot, STATE_REFILLING, $sformatf("%s: first beat of column %0d taken while the slot refills", st.name, column));
+    finish_refill(slot);
+    wait_units(unit, $sformatf("column %0d of %s after the refill", column, st.name));
+    settle();
+    check_mask_and_written(slot, $sformatf("%s: column %0d taken during a good refill (interface section 8)", st.name, column));
+  endtask
+
   // ==========================================================================
   // Bank arbitration registers
   // ==========================================================================
@@ -1712,17 +1741,14 @@
     r_error_burst = -1;
 
     command(OP_REFILL, 1);
-    finish_refill(1);
-    last = send_column(p, 3);
-    wait_units(last, "last column of P");
-    settle();
+    unit_during_refill(1, 3);
     close_stripe(1);
     finish_close(1);
 
     // Unit 1 of Q is never written, so eviction sends zeros over P's parity
     q = new_stripe("Q", 601, 1, 3, 2);
     open_stripe(0, q);
-    for (int d = 0; d < 3; d++)
+    for (int d = 0; d < 2; d++)
       last = send_column(q, d);
     wait_units(last, "stripe Q");
     settle();
@@ -1730,12 +1756,162 @@
     evict_stripe(0, address_q);
     finish_evict(0, q, address_q, mask);
     refill_stripe(3, q, address_q, mask);
-    finish_refill(3);
+    unit_during_refill(3, 2);
     close_stripe(3);
     finish_close(3);
+
+    write_profile(0, 3, 1);
+    open_after_failed_refill();
+    refill_again_after_failure();
     wind_down();
   endtask
 
+  // ---------------------------------------------------------------- failed refill with a unit held
+  // Slot 0 takes column 0 and is evicted. Memory answers each read burst of
+  // the refill 200 to 300 cycles after its address and returns SLVERR on
+  // the last beat of the last burst. Column 1 arrives while the slot is
+  // REFILLING and waits in the update FIFO. Returns as soon as SLOT0_STATUS
+  // reads FAILED.
+  task automatic refill_fails_under_unit(stripe st, bit [39:0] address, output int unsigned unit);
+    bit [27:0]   mask;
+    bit [31:0]   value;
+    int unsigned last;
+    longint      start;
+
+    open_stripe(0, st);
+    last = send_column(st, 0);
+    wait_units(last, $sformatf("column 0 of %s", st.name));
+    settle();
+    evict_stripe(0, address);
+    finish_evict(0, st, address, mask);
+
+    read_latency_min = 200;
+    read_latency_max = 300;
+    r_error_burst = read_bursts + 8 * st.m - 1;
+    r_error_beat  = 15;
+    refill_stripe(0, st, address, mask);
+    st.start_refill();
+    expect_state(0, STATE_REFILLING, $sformatf("%s after REFILL", st.name));
+    unit = send_column(st, 1);
+    wait_started(unit, $sformatf("column 1 of %s during the refill", st.name));
+    settle();
+    expect_reg(slot_reg(0, SLOT_MASK), 32'(st.mask()), $sformatf("%s: column 1 taken while the slot refills", st.name));
+    expect_state(0, STATE_REFILLING, $sformatf("%s with column 1 held", st.name));
+
+    start = cycle;
+    do begin
+      reg_read(slot_reg(0, SLOT_STATUS), value);
+      if (cycle - start > 40000) begin
+        fail($sformatf("%s: slot 0 not FAILED %0d cycles into a refill with an error response", st.name, cycle - start));
+        break;
+      end
+    end while (value[2:0] != STATE_FAILED);
+    st.fail_refill();
+    read_latency_min = 0;
+    read_latency_max = 0;
+    r_error_burst    = -1;
+    r_error_beat     = -1;
+  endtask
+
+  // ---------------------------------------------------------------- OPEN after a failed refill
+  // OPEN is retried until the dropped unit has drained, and the new stripe
+  // must carry none of it.
+  task automatic open_after_failed_refill();
+    stripe       old;
+    stripe       fresh;
+    int unsigned unit;
+    int unsigned last;
+    bit [31:0]   value;
+    int          tries = 0;
+
+    old = new_stripe("F", 610, 0, 4, 3);
+    refill_fails_under_unit(old, 40'h0a_0000_0000, unit);
+
+    fresh = new_stripe("F2", 611, 0, 4, 3);
+    write_cfg(0, fresh.profile, fresh.n, fresh.m);
+    do begin
+      command(OP_OPEN, 0);
+      tries++;
+      reg_read(slot_reg(0, SLOT_STATUS), value);
+      if (value[2:0] != STATE_OPEN)
+        expect_refused(EV_CMD_REFUSED, "OPEN of a FAILED slot whose dropped unit still drains");
+    end while (value[2:0] != STATE_OPEN && tries < 100);
+    note($sformatf("OPEN after the failed refill taken at try %0d, %0d of %0d units sent",
+                   tries, units_completed, unit));
+    if (value[2:0] != STATE_OPEN) begin
+      fail("OPEN after a failed refill still refused after 100 tries");
+      return;
+    end
+    if (units_completed < unit)
+      fail($sformatf("OPEN after a failed refill taken while the unit of column 1 was still arriving (beat %0d); the slot is not quiet until that unit has left the update FIFO",
+                     host_beat_index));
+    fresh.slot = 0;
+    slot_stripe[0] = fresh;
+    check_mask_and_written(0, "F2 after OPEN");
+
+    for (int d = 0; d < 4; d++)
+      last = send_column(fresh, d);
+    wait_units(last, "stripe F2");
+    settle();
+    check_mask_and_written(0, "stripe F2");
+    close_stripe(0);
+    finish_close(0);
+
+    wait_events(ev_refill_done(0), "refill_done of the failed refill of F", 2000);
+    expect_reg(slot_reg(0, SLOT_ERROR), ERR_SPILL, "spill of the failed refill of F");
+    wait_events(ev_slot_error(0), "slot error event of the failed refill of F", 2000);
+    reg_write(slot_reg(0, SLOT_ERROR), 32'h7f);
+  endtask
+
+  // ---------------------------------------------------------------- REFILL again after a failed refill
+  // The unit taken during the failed refill leaves the mask, so CLOSE is
+  // refused after the second refill until column 1 is sent again.
+  task automatic refill_again_after_failure();
+    stripe       st;
+    int unsigned unit;
+    int unsigned last;
+    bit [31:0]   value;
+
+    st = new_stripe("G", 612, 0, 4, 3);
+    refill_fails_under_unit(st, 40'h0a_0001_0000, unit);
+    finish_refill(0, 1'b1);
+    expect_reg(slot_reg(0, SLOT_MASK), 32'(st.mask()), "G: mask after the failed refill, the mask at REFILL");
+
+    repeat (3000) @(posedge clk);
+    wait_units(unit, "column 1 of G after the failed refill");
+    expect_reg(slot_reg(0, SLOT_STATUS), STATE_FAILED, "G: FAILED with no written bit once column 1 has passed", 32'h0f7);
+
+    command(OP_REFILL, 0);
+    unit_during_refill(0, 2);
+    last = send_column(st, 3);
+    wait_units(last, "column 3 of G");
+    settle();
+    expect_reg(slot_reg(0, SLOT_MASK), 32'(st.mask()), "G: mask after the second refill and columns 2 and 3");
+
+    // Expect a readout in case CLOSE is wrongly taken, so that it is still checked
+    st.solve_parity();
+    pr_expect[0] = st;
+    pr_index[0]  = 0;
+    command(OP_CLOSE, 0);
+    reg_read(slot_reg(0, SLOT_STATUS), value);
+    if (value[2:0] != STATE_OPEN) begin
+      fail($sformatf("G: CLOSE taken with columns 0, 2 and 3 only (SLOT0_STATUS %h); column 1 was dropped by the failed refill", value));
+      finish_close(0);
+      return;
+    end
+    pr_expect[0] = null;
+    expect_refused(EV_CMD_REFUSED, "CLOSE of G without column 1");
+    expect_reg(slot_reg(0, SLOT_ERROR), ERR_CLOSE_REFUSED, "G: close_refused without column 1");
+    wait_events(ev_slot_error(0), "slot error event of the refused CLOSE of G", 2000);
+    reg_write(slot_reg(0, SLOT_ERROR), 32'h7f);
+
+    last = send_column(st, 1);
+    wait_units(last, "column 1 of G sent again");
+    settle();
+    close_stripe(0);
+    finish_close(0);
+  endtask
+
   // ---------------------------------------------------------------- errors
   task automatic run_errors();
     stripe       s;
@@ -1960,9 +2136,189 @@
     settle();
     close_stripe(1);
     finish_close(1);
+
+    repeat_behind_one_beat();
+    release_meets_first_beat();
+    short_unit_before_stream();
     wind_down();
   endtask
 
+  // ---------------------------------------------------------------- repeat behind a one-beat unit
+  // The repeat's first beat is checked one cycle after that of the one-beat
+  // unit, before the mask register holds the column. The slot is damaged,
+  // so its banks are read back by eviction.
+  task automatic repeat_behind_one_beat();
+    stripe       k;
+    int unsigned single;
+    int unsigned again;
+    bit [27:0]   mask;
+    bit [39:0]   address = 40'h05_4000_0000;
+
+    k = new_stripe("K", 720, 0, 4, 2);
+    open_stripe(1, k);
+    void'(send_column(k, 0));
+    single = push_unit(1, 2, k.unit_tag(2), 1, 0);
+    k.add_unit(2, k.unit_tag(2), 0);
+    again = push_unit(1, 2, 32'h7777_0010);
+    wait_units(again, "one-beat unit and its repeat");
+    settle();
+    if (unit_start_cycle[again] != unit_start_cycle[single] + 1)
+      fail($sformatf("repeat accepted at cycle %0d and the one-beat unit at cycle %0d, so their first beats are not on consecutive edges",
+                     unit_start_cycle[again], unit_start_cycle[single]));
+
+    expect_reg(slot_reg(1, SLOT_ERROR), ERR_UNIT_LENGTH | ERR_COLUMN_REPEAT,
+               "one-beat unit of column 2 and a repeat of it on the next edge (interface sections 5 and 6)");
+    expect_reg(slot_reg(1, SLOT_MASK), 32'(k.mask()), "mask after a repeat behind a one-beat unit");
+    expect_reg(slot_reg(1, SLOT_STATUS), 32'h200 | STATE_OPEN, "one-beat unit leaves the slot damaged", 32'h207);
+    wait_events(ev_slot_error(1), "slot error event of the repeat", 2000);
+    reg_write(slot_reg(1, SLOT_ERROR), 32'h7f);
+
+    evict_stripe(1, address);
+    finish_evict(1, k, address, mask);
+  endtask
+
+  // ---------------------------------------------------------------- RELEASE against a first beat
+  // The first beat of a unit for slot 1 is accepted 12 down to 3 cycles
+  // after reg_req of RELEASE rises. The command is executed a fixed number
+  // of clk edges after the first edge that samples reg_req, so the sweep
+  // crosses the meeting cycle at every phase of fw_clk. The first try whose
+  // RELEASE is refused holds the meeting, and its stripe is closed to show
+  // that the unit reached the banks. The sweep ends one try later.
+  task automatic release_meets_first_beat();
+    stripe       st;
+    int unsigned unit;
+    int unsigned last;
+    longint      request_cycle;
+    longint      offset;
+    bit [31:0]   state;
+    bit [31:0]   mask;
+    bit [31:0]   error;
+    bit          refused;
+    int          released = 0;
+    int          kept     = 0;
+
+    for (int aim = 12; aim >= 3 && kept < 2; aim--) begin
+      st = new_stripe($sformatf("Q%0d", aim), 740 + aim, 0, 2, 2);
+      open_stripe(1, st);
+      poll_events();
+      events_pending &= ~EV_CMD_REFUSED;
+
+      // Gate 8 opens at the falling edge before the edge that drives the
+      // beat, so the beat is accepted aim edges after reg_req rises.
+      unit = push_unit(1, 1, st.unit_tag(1), 256, 255, 8);
+      fork
+        command(OP_RELEASE, 1);
+        begin
+          wait (reg_req === 1'b1);
+          request_cycle = cycle;
+          repeat (aim - 2) @(posedge clk);
+          @(negedge clk);
+          gate_open[8] = 1'b1;
+        end
+      join
+      wait_units(unit, $sformatf("unit against RELEASE, %0d cycles", aim));
+      gate_open[8] = 1'b0;
+      settle();
+      offset = unit_start_cycle[unit] - request_cycle;
+      if (offset != aim)
+        fail($sformatf("first beat accepted %0d cycles after reg_req rose, %0d intended", offset, aim));
+
+      reg_read(slot_reg(1, SLOT_STATUS), state);
+      reg_read(slot_reg(1, SLOT_MASK), mask);
+      reg_read(slot_reg(1, SLOT_ERROR), error);
+      poll_events();
+      refused = (events_pending & EV_CMD_REFUSED) != 0;
+      events_pending &= ~EV_CMD_REFUSED;
+      note($sformatf("RELEASE with the first beat %0d cycles after reg_req: state %0d, mask %h, SLOT1_ERROR %h, cmd_refused %b",
+                     offset, state[2:0], mask, error, refused));
+
+      if (state[2:0] == STATE_OPEN && mask == 32'h2 && error == 0 && refused) begin
+        kept++;
+        refused_seen++;
+        if (released == 0)
+          fail($sformatf("RELEASE refused with the first beat %0d cycles after reg_req, the latest of the sweep, so the sweep starts too early",
+                         offset));
+        st.add_unit(1, st.unit_tag(1));
+        if (kept == 1) begin
+          last = send_column(st, 0);
+          wait_units(last, $sformatf("column 0 of %s", st.name));
+          settle();
+          close_stripe(1);
+          finish_close(1);
+        end
+        else begin
+          command(OP_RELEASE, 1);
+          expect_state(1, STATE_IDLE, "RELEASE once the unit has ended");
+        end
+      end
+      else if (state[2:0] == STATE_IDLE && mask == 0 && error == ERR_NOT_OPEN && !refused) begin
+        released++;
+        refused_seen++;
+        if (kept > 0)
+          fail($sformatf("unit refused with its first beat %0d cycles after reg_req, though an earlier offset refused RELEASE",
+                         offset));
+        wait_events(ev_slot_error(1), "slot error event of a unit after RELEASE", 2000);
+        reg_write(slot_reg(1, SLOT_ERROR), 32'h7f);
+      end
+      else begin
+        fail($sformatf("RELEASE of slot 1 with the first beat of a unit %0d cycles after reg_req: state %0d, mask %h, SLOT1_ERROR %h, cmd_refused %b; exactly one of the two must be refused (interface sections 4 and 6)",
+                       offset, state[2:0], mask, error, refused));
+        if (error != 0) begin
+          reg_write(slot_reg(1, SLOT_ERROR), 32'h7f);
+          poll_events();
+          events_pending &= ~ev_slot_error(1);
+        end
+        if (state[2:0] != STATE_IDLE)
+          command(OP_RELEASE, 1);
+        expect_state(1, STATE_IDLE, "slot 1 after a failed try");
+      end
+    end
+    if (released == 0 || kept == 0)
+      fail($sformatf("the sweep of the first beat against RELEASE did not cross the execution cycle: %0d tries refused the unit, %0d refused RELEASE",
+                     released, kept));
+    slot_stripe[1] = null;
+  endtask
+
+  // ---------------------------------------------------------------- short unit before a full-rate unit
+  // A three-beat unit of slot 2 ends with block 0 issued, and block 0 of
+  // the next unit uses the same four banks three cycles later. Every table
+  // word names units 0 to 3, so both blocks touch all four banks of their
+  // k[0]. Slot 1 takes only well-formed units.
+  task automatic short_unit_before_stream();
+    stripe       damaged;
+    stripe       clean;
+    int unsigned first;
+    int unsigned last;
+
+    write_table(0, TABLE_PLAIN, 2);
+    write_table(1, TABLE_PLAIN, 2);
+    damaged = new_stripe("L2", 730, 0, 28, 4);
+    clean   = new_stripe("L1", 731, 0, 2, 4);
+    open_stripe(2, damaged);
+    open_stripe(1, clean);
+
+    first = push_unit(2, 0, damaged.unit_tag(0), 3, 2);
+    void'(send_column(clean, 0));
+    void'(push_unit(2, 1, damaged.unit_tag(1), 3, 2));
+    last = send_column(clean, 1);
+    wait_units(last, "short units of L2 between the units of L1");
+    settle();
+    note($sformatf("first beats of the four units %0d, %0d and %0d cycles apart",
+                   unit_start_cycle[first + 1] - unit_start_cycle[first],
+                   unit_start_cycle[first + 2] - unit_start_cycle[first + 1],
+                   unit_start_cycle[first + 3] - unit_start_cycle[first + 2]));
+
+    expect_reg(slot_reg(2, SLOT_ERROR), ERR_UNIT_LENGTH, "three-beat units of L2");
+    expect_reg(slot_reg(1, SLOT_ERROR), 0, "L1 beside the short units of slot 2");
+    wait_events(ev_slot_error(2), "slot error event of the short units", 2000);
+    reg_write(slot_reg(2, SLOT_ERROR), 32'h7f);
+    close_stripe(1);
+    finish_close(1);
+    command(OP_RELEASE, 2);
+    expect_state(2, STATE_IDLE, "RELEASE of the damaged slot 2");
+    slot_stripe[2] = null;
+  endtask
+
   // ---------------------------------------------------------------- mask_roundtrip
   task automatic run_mask_roundtrip();
     stripe       s;
@@ -2000,6 +2356,7 @@
     finish_refill(2);
     wait_units(last + 1, "rest of S and T");
     settle();
+    check_mask_and_written(2, "S after a refill under its last columns");
     close_stripe(2);
     close_stripe(0);
     finish_close(0);
diff -ruN a/tests/cases/code_tables.svh b/tests/cases/code_tables.svh
--- a/tests/cases/code_tables.svh	2026-12-23 08:43:09.483538392 +0000
+++ b/tests/cases/code_tables.svh	2026-12-23 08:43:09.485121893 +0000
@@ -11,6 +11,7 @@
 localparam int TABLE_FULL_B = 1;
 localparam int TABLE_MIXED  = 2;
 localparam int TABLE_SPARSE = 3;
+localparam int TABLE_PLAIN  = 4;
 
 // weight 4, unit order changes from column to column
 localparam bit [10:0] CODE_FULL_A [28][4] = '{
@@ -100,12 +101,16 @@
   '{'h000, 'h69d, 'h000, 'h47e}
 };
 
+// weight 4 with every shift 0, the same word in every column
+localparam bit [10:0] CODE_PLAIN [4] = '{'h400, 'h500, 'h600, 'h700};
+
 function automatic bit [43:0] code_entries(int table_id, int column);
   bit [10:0] row [4];
   case (table_id)
     TABLE_FULL_A: if (column < 28) row = CODE_FULL_A[column]; else return '0;
     TABLE_FULL_B: if (column < 8)  row = CODE_FULL_B[column]; else return '0;
     TABLE_MIXED:  if (column < 28) row = CODE_MIXED[column];  else return '0;
+    TABLE_PLAIN:  if (column < 28) row = CODE_PLAIN;          else return '0;
     default:      if (column < 8)  row = CODE_SPARSE[column]; else return '0;
   endcase
   return {row[3], row[2], row[1], row[0]};
