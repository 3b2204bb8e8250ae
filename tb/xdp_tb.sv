// ============================================================================
// xdp_tb.sv
// Self-checking top-level testbench of xdp_encoder
// ============================================================================

module xdp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xdp_model_pkg::*;

  `include "code_tables.svh"

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PT_LATENCY = 3;

  localparam bit [11:0] ADDR_ID         = 12'h000;
  localparam bit [11:0] ADDR_STATUS     = 12'h004;
  localparam bit [11:0] ADDR_EVENT      = 12'h008;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h00c;
  localparam bit [11:0] ADDR_COMMAND    = 12'h010;
  localparam bit [11:0] ADDR_SPILL_LO   = 12'h018;
  localparam bit [11:0] ADDR_SPILL_HI   = 12'h01c;
  localparam bit [11:0] ADDR_PROFILE0   = 12'h020;
  localparam bit [11:0] ADDR_WAIT_LIMIT = 12'h028;
  localparam bit [11:0] ADDR_DISPLACED  = 12'h02c;
  localparam bit [11:0] ADDR_TABLE_LO   = 12'h030;
  localparam bit [11:0] ADDR_TABLE_HI   = 12'h034;
  localparam bit [11:0] ADDR_TABLE_CTRL = 12'h038;

  localparam bit [11:0] SLOT_CFG    = 12'h040;
  localparam bit [11:0] SLOT_MASK   = 12'h044;
  localparam bit [11:0] SLOT_STATUS = 12'h048;
  localparam bit [11:0] SLOT_ERROR  = 12'h04c;

  localparam int OP_OPEN    = 1;
  localparam int OP_CLOSE   = 2;
  localparam int OP_EVICT   = 3;
  localparam int OP_REFILL  = 4;
  localparam int OP_RELEASE = 5;

  localparam int STATE_IDLE      = 0;
  localparam int STATE_OPEN      = 1;
  localparam int STATE_REFILLING = 4;
  localparam int STATE_FAILED    = 5;

  localparam bit [31:0] EV_CMD_REFUSED   = 32'h1_0000;
  localparam bit [31:0] EV_TABLE_REFUSED = 32'h2_0000;
  localparam bit [31:0] EV_ALL           = 32'h3_ffff;

  localparam bit [31:0] ERR_NOT_OPEN      = 32'h01;
  localparam bit [31:0] ERR_COLUMN_RANGE  = 32'h02;
  localparam bit [31:0] ERR_COLUMN_REPEAT = 32'h04;
  localparam bit [31:0] ERR_TABLE_PARITY  = 32'h08;
  localparam bit [31:0] ERR_UNIT_LENGTH   = 32'h10;
  localparam bit [31:0] ERR_SPILL         = 32'h20;
  localparam bit [31:0] ERR_CLOSE_REFUSED = 32'h40;

  function automatic bit [31:0] ev_close_done(int slot);  return 32'h1 << slot;        endfunction
  function automatic bit [31:0] ev_evict_done(int slot);  return 32'h1 << (4 + slot);  endfunction
  function automatic bit [31:0] ev_refill_done(int slot); return 32'h1 << (8 + slot);  endfunction
  function automatic bit [31:0] ev_slot_error(int slot);  return 32'h1 << (12 + slot); endfunction

  function automatic bit [11:0] slot_reg(int slot, bit [11:0] offset);
    return offset + 12'(16 * slot);
  endfunction

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real clk_period_ns = 0.9375;
  real fw_period_ns  = 2.5;

  logic clk      = 1'b0;
  logic fw_clk   = 1'b0;
  logic rst_n    = 1'b0;
  logic fw_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // fw_clk starts 0.3 ns late so that its edges never meet those of clk
  initial begin
    #0.3;
    forever #(fw_period_ns / 2.0) fw_clk = ~fw_clk;
  end

  logic          wr_valid  = 1'b0;
  logic          wr_ready;
  logic [127:0]  wr_data   = '0;
  logic          wr_last   = 1'b0;
  logic [1:0]    wr_slot   = '0;
  logic [4:0]    wr_column = '0;

  logic          pt_valid;
  logic          pt_ready = 1'b1;
  logic [127:0]  pt_data;
  logic          pt_last;
  logic [1:0]    pt_slot;
  logic [4:0]    pt_column;

  logic          pr_valid;
  logic          pr_ready = 1'b1;
  logic [127:0]  pr_data;
  logic          pr_last;
  logic [1:0]    pr_slot;
  logic [1:0]    pr_unit;

  logic          axi_awvalid;
  logic          axi_awready = 1'b1;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic          axi_wvalid;
  logic          axi_wready  = 1'b1;
  logic [255:0]  axi_wdata;
  logic          axi_wlast;
  logic          axi_bvalid  = 1'b0;
  logic          axi_bready;
  logic [1:0]    axi_bresp   = '0;
  logic          axi_arvalid;
  logic          axi_arready = 1'b1;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic          axi_rvalid  = 1'b0;
  logic          axi_rready;
  logic [255:0]  axi_rdata   = '0;
  logic [1:0]    axi_rresp   = '0;
  logic          axi_rlast   = 1'b0;

  logic          reg_req   = 1'b0;
  logic          reg_ack;
  logic          reg_we    = 1'b0;
  logic [11:0]   reg_addr  = '0;
  logic [31:0]   reg_wdata = '0;
  logic [31:0]   reg_rdata;
  logic          reg_irq;

  logic          scan_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [15:0]   scan_in   = '0;
  logic [15:0]   scan_out;

  xdp_encoder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fw_clk      (fw_clk),
    .fw_rst_n    (fw_rst_n),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_last     (wr_last),
    .wr_slot     (wr_slot),
    .wr_column   (wr_column),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_data     (pt_data),
    .pt_last     (pt_last),
    .pt_slot     (pt_slot),
    .pt_column   (pt_column),
    .pr_valid    (pr_valid),
    .pr_ready    (pr_ready),
    .pr_data     (pr_data),
    .pr_last     (pr_last),
    .pr_slot     (pr_slot),
    .pr_unit     (pr_unit),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Results and failure
  // ==========================================================================

  string   test_name   = "workload";
  int      error_count = 0;
  longint  cycle       = 0;
  longint  fw_cycle    = 0;
  bit      monitors_on = 1'b0;

  int      stripes_closed      = 0;
  int      parity_blocks       = 0;
  int      codewords_checked   = 0;
  int      evicted_blocks      = 0;
  int      refills_done        = 0;
  int      refused_seen        = 0;
  longint  beats_accepted      = 0;
  longint  wr_stall_cycles     = 0;
  longint  gate_wait_cycles    = 0;
  longint  pt_beats_checked    = 0;
  longint  pt_beats_timed      = 0;
  longint  pt_beats_lost       = 0;
  longint  pr_beats            = 0;
  int      core_resets         = 0;
  int      fw_resets           = 0;
  string   figure_text         = "";

  function automatic string now();
    return $sformatf("%0.3f ns, cycle %0d", $realtime, cycle);
  endfunction

  function automatic void finish_bench();
    $display("SUMMARY test=%s errors=%0d beats=%0d wr_stalls=%0d gate_waits=%0d pt_checked=%0d pt_timed=%0d pt_lost_in_reset=%0d stripes_closed=%0d parity_blocks=%0d codewords=%0d evicted_blocks=%0d refills=%0d refused=%0d core_resets=%0d fw_resets=%0d cycles=%0d%s",
             test_name, error_count, beats_accepted, wr_stall_cycles, gate_wait_cycles, pt_beats_checked, pt_beats_timed, pt_beats_lost,
             stripes_closed, parity_blocks, codewords_checked, evicted_blocks, refills_done,
             refused_seen, core_resets, fw_resets, cycle, figure_text);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, error_count);
      $error("xdp_tb: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%s] %s: %s", test_name, now(), message);
    if (error_count >= 20)
      finish_bench();
  endfunction

  function automatic void note(string message);
    $display("NOTE  [%s] %s: %s", test_name, now(), message);
  endfunction

  // ==========================================================================
  // Host write stream
  // ==========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [1:0]   slot;
    logic [4:0]   column;
    logic [9:0]   index;
    logic         tail;
    logic [7:0]   gate;
  } host_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [1:0]   slot;
    logic [4:0]   column;
    longint       accepted;
    logic         timed;
    logic         seen;
  } pt_beat_t;

  host_beat_t  host_queue [$];
  pt_beat_t    pt_expect  [$];
  bit          host_hold          = 1'b0;
  int          host_idle_percent  = 0;
  bit          gate_open [256];
  int unsigned units_pushed       = 0;
  int unsigned units_completed    = 0;
  int unsigned units_started      = 0;
  int          host_beat_index    = 0;

  bit          measure_blocks     = 1'b0;
  longint      measured_blocks    = 0;
  longint      first_block_cycle  = 0;
  longint      last_block_cycle   = 0;

  // Queue one unit. The beats after last_beat are still sent, marked not
  // last, to make a unit that runs past its end.
  function automatic int unsigned push_unit(int slot, int column, int unsigned data_tag,
                                            int beats = 256, int last_beat = 255, int gate = 0);
    block_t     block;
    host_beat_t beat;
    for (int i = 0; i < beats; i++) begin
      block       = data_block(data_tag, column, i / 2);
      beat.data   = (i % 2 == 0) ? block[127:0] : block[255:128];
      beat.last   = (i == last_beat);
      beat.slot   = 2'(slot);
      beat.column = 5'(column);
      beat.index  = 10'(i);
      beat.tail   = (i == beats - 1);
      beat.gate   = 8'(gate);
      host_queue.push_back(beat);
    end
    units_pushed++;
    return units_pushed;
  endfunction

  // ==========================================================================
  // Channel fabric sinks
  // ==========================================================================

  int        pt_ready_percent = 100;
  int        pt_stall_cycles  = 0;
  bit        pt_ready_at [16];
  int        pt_blocked_edges = 0;

  int        pr_ready_percent = 100;
  stripe     pr_expect [4];
  int        pr_index  [4];
  int        pr_active        = -1;
  int        readout_order [$];
  bit        pr_held          = 1'b0;
  logic [133:0] pr_held_fields;

  // ==========================================================================
  // AXI4 slave memory
  // ==========================================================================

  typedef struct packed {
    logic [39:0] address;
    logic        error;
  } axi_burst_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
  } axi_beat_t;

  typedef struct packed {
    logic         error;
    longint       due;
  } axi_response_t;

  block_t        dram [bit [34:0]];
  axi_burst_t    aw_queue [$];
  axi_beat_t     w_queue  [$];
  axi_response_t b_queue  [$];
  axi_burst_t    ar_queue [$];
  int            w_beat            = 0;
  int            r_beat            = 0;
  longint        r_due             = 0;
  int            write_bursts      = 0;
  int            read_bursts       = 0;
  int            writes_open       = 0;
  int            reads_open        = 0;
  int            b_error_burst     = -1;
  int            r_error_burst     = -1;
  int            axi_ready_percent = 100;
  int            axi_delay_max     = 3;
  bit            write_base_valid  = 1'b0;
  bit [39:0]     write_next        = '0;
  bit            aw_held           = 1'b0;
  bit            w_held            = 1'b0;
  bit            ar_held           = 1'b0;
  logic [47:0]   aw_held_fields;
  logic [256:0]  w_held_fields;
  logic [47:0]   ar_held_fields;

  function automatic block_t dram_read(bit [39:0] address);
    if (dram.exists(address[39:5]))
      return dram[address[39:5]];
    return data_block(32'hdead_0000, 0, int'(address[16:5]));
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int     core_reset_edges = 0;
  int     fw_reset_edges   = 0;
  bit     core_port_fault  = 1'b0;
  bit     fw_port_fault    = 1'b0;
  int     fw_edges_in_core_reset = 0;
  realtime core_release_time = 0;

  // With scan_mode high the synchronizers are bypassed, so the port
  // registers are reset on the first edge and read low from the second.
  function automatic bit core_ports_in_reset();
    return core_reset_edges >= (scan_mode ? 2 : 4);
  endfunction

  // ==========================================================================
  // Core clock edge
  // ==========================================================================

  // Each edge runs its checks in a fixed order, so that the pass-through
  // queue has this edge's transfers removed before this edge's accepted beat
  // is timed against it.
  always @(posedge clk) begin
    cycle++;
    core_reset_edge();
    pass_through_edge();
    host_edge();
    parity_edge();
    axi_edge();
    sink_ready_edge();
  end

  task automatic check_low(logic value, string name);
    if (value !== 1'b0 && !core_port_fault) begin
      core_port_fault = 1'b1;
      fail($sformatf("%s is %b on edge %0d of core reset (scan_mode %b); the interface document, section 7, has ports in reset from the third edge on, or the first in scan mode",
                     name, value, core_reset_edges, scan_mode));
    end
  endtask

  task automatic core_reset_edge();
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_ports_in_reset()) begin
        check_low(wr_ready,    "wr_ready");
        check_low(pt_valid,    "pt_valid");
        check_low(pr_valid,    "pr_valid");
        check_low(axi_awvalid, "axi_awvalid");
        check_low(axi_wvalid,  "axi_wvalid");
        check_low(axi_arvalid, "axi_arvalid");
        check_low(axi_bready,  "axi_bready");
        check_low(axi_rready,  "axi_rready");
      end
    end
    else begin
      if (core_reset_edges > 0 && monitors_on) begin
        if (pt_expect.size() > 0) begin
          note($sformatf("%0d pass-through beats in flight were lost in the core reset", pt_expect.size()));
          pt_beats_lost += pt_expect.size();
        end
        pt_expect.delete();
        for (int s = 0; s < 4; s++) begin
          pr_expect[s] = null;
          pr_index[s]  = 0;
        end
        pr_active = -1;
        pr_held   = 1'b0;
      end
      core_reset_edges = 0;
      core_port_fault  = 1'b0;
    end

    if (monitors_on && rst_n === 1'b1) begin
      if ($isunknown({wr_ready, pt_valid, pr_valid, axi_awvalid, axi_wvalid, axi_arvalid,
                      axi_bready, axi_rready}))
        fail($sformatf("handshake output unknown: wr_ready %b pt_valid %b pr_valid %b aw %b w %b ar %b b %b r %b",
                       wr_ready, pt_valid, pr_valid, axi_awvalid, axi_wvalid, axi_arvalid,
                       axi_bready, axi_rready));
    end
  endtask

  // ---------------------------------------------------------------- pass-through
  task automatic pass_through_edge();
    pt_beat_t head;
    longint   due;
    bit       window;

    pt_ready_at[cycle % 16] = pt_ready;
    if (!monitors_on)
      return;

    // blocked output must stop the write stream
    if (pt_valid === 1'b1 && pt_ready === 1'b0)
      pt_blocked_edges++;
    else
      pt_blocked_edges = 0;
    if (pt_blocked_edges >= 8 && wr_ready === 1'b1 && rst_n === 1'b1)
      fail("wr_ready still high after pt_valid has been held 8 cycles by pt_ready low (interface section 2.3)");

    // constant latency while the buffer is empty
    for (int i = 0; i < pt_expect.size() && i < 8; i++) begin
      due = pt_expect[i].accepted + PT_LATENCY + 1;
      if (pt_expect[i].timed && cycle == due && rst_n === 1'b1) begin
        window = pt_ready_at[(cycle - 1) % 16] && pt_ready_at[(cycle - 2) % 16] &&
                 pt_ready_at[(cycle - 3) % 16];
        if (window) begin
          pt_beats_timed++;
          if (i != 0 || pt_valid !== 1'b1)
            fail($sformatf("pass-through beat accepted at cycle %0d not presented at cycle %0d: latency L = %0d broken (interface section 2.3), pt_valid %b, %0d older beats waiting",
                           pt_expect[i].accepted, cycle, PT_LATENCY, pt_valid, i));
        end
      end
    end

    if (pt_valid === 1'b1) begin
      if (pt_expect.size() == 0) begin
        if (rst_n === 1'b1)
          fail($sformatf("pass-through beat with no accepted beat: slot %0d column %0d last %b data %h",
                         pt_slot, pt_column, pt_last, pt_data));
      end
      else begin
        head = pt_expect[0];
        if ({pt_data, pt_last, pt_slot, pt_column} !== {head.data, head.last, head.slot, head.column})
          fail($sformatf("pass-through beat differs from the beat accepted at cycle %0d: got slot %0d column %0d last %b data %h, expected slot %0d column %0d last %b data %h",
                         head.accepted, pt_slot, pt_column, pt_last, pt_data,
                         head.slot, head.column, head.last, head.data));
        if (!head.seen) begin
          if (cycle < head.accepted + PT_LATENCY + 1)
            fail($sformatf("pass-through beat accepted at cycle %0d presented early, at cycle %0d (L = %0d)",
                           head.accepted, cycle, PT_LATENCY));
          pt_expect[0].seen = 1'b1;
        end
        if (pt_ready === 1'b1) begin
          void'(pt_expect.pop_front());
          pt_beats_checked++;
        end
      end
    end

  endtask

  // ---------------------------------------------------------------- host
  task automatic host_edge();
    host_beat_t beat;
    pt_beat_t   beat_record;
    bit         taken;

    taken = wr_valid && (wr_ready === 1'b1);
    if (measure_blocks && wr_valid && wr_ready !== 1'b1)
      wr_stall_cycles++;
    if (measure_blocks && (!wr_valid || taken) && host_queue.size() > 0 && !gate_open[host_queue[0].gate])
      gate_wait_cycles++;
    if (taken) begin
      if (core_ports_in_reset())
        fail("write beat accepted while wr_ready should be in reset");
      beat = host_queue.pop_front();
      beat_record.data     = beat.data;
      beat_record.last     = beat.last;
      beat_record.slot     = beat.slot;
      beat_record.column   = beat.column;
      beat_record.accepted = cycle;
      beat_record.seen     = 1'b0;
      beat_record.timed    = (pt_expect.size() == 0) || (pt_expect[0].accepted >= cycle - PT_LATENCY);
      pt_expect.push_back(beat_record);
      beats_accepted++;
      host_beat_index = int'(beat.index);
      if (beat.index == 0)
        units_started++;
      if (beat.tail)
        units_completed++;
      if (measure_blocks && beat.index[0]) begin
        if (measured_blocks == 0)
          first_block_cycle = cycle;
        last_block_cycle = cycle;
        measured_blocks++;
      end
    end

    if (!wr_valid || taken) begin
      if (host_queue.size() > 0 && !host_hold && gate_open[host_queue[0].gate] &&
          (host_idle_percent == 0 || $urandom_range(99) >= host_idle_percent)) begin
        beat = host_queue[0];
        wr_valid  <= 1'b1;
        wr_data   <= beat.data;
        wr_last   <= beat.last;
        wr_slot   <= beat.slot;
        wr_column <= beat.column;
      end
      else begin
        wr_valid <= 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------- parity port
  task automatic parity_edge();
    stripe st;
    int    slot;
    int    index;
    int    unit;
    int    block;
    string first;
    int    mismatches;
    int    failures;

    if (!monitors_on || rst_n !== 1'b1)
      return;

    if (pr_held && (pr_valid !== 1'b1 || {pr_data, pr_last, pr_slot, pr_unit} !== pr_held_fields))
      fail("parity beat changed or withdrawn while pr_ready was low (interface section 1)");
    pr_held = (pr_valid === 1'b1) && (pr_ready === 1'b0);
    pr_held_fields = {pr_data, pr_last, pr_slot, pr_unit};

    if (pr_valid !== 1'b1 || pr_ready !== 1'b1)
      return;

    slot = int'(pr_slot);
    st   = pr_expect[slot];
    pr_beats++;
    if (st == null) begin
      fail($sformatf("parity beat for slot %0d, which has no close in progress", slot));
      return;
    end
    if (pr_active >= 0 && pr_active != slot)
      fail($sformatf("parity beat of slot %0d in the middle of the readout of slot %0d", slot, pr_active));
    pr_active = slot;

    index = pr_index[slot];
    unit  = index / 256;
    block = (index % 256) / 2;
    if (int'(pr_unit) != unit || pr_last !== ((index % 256) == 255))
      fail($sformatf("parity beat %0d of slot %0d: pr_unit %0d pr_last %b, expected unit %0d last %b",
                     index, slot, pr_unit, pr_last, unit, (index % 256) == 255));
    if (index % 2 == 0)
      st.received[unit][block][127:0] = pr_data;
    else
      st.received[unit][block][255:128] = pr_data;
    pr_index[slot]++;

    if (pr_index[slot] == 256 * st.m) begin
      mismatches = st.compare_received(first);
      if (mismatches != 0)
        fail($sformatf("stripe %s (slot %0d, m %0d): %0d parity blocks differ from the model (specification section 2.4), first %s",
                       st.name, slot, st.m, mismatches, first));
      failures = st.check_codewords(first);
      if (failures != 0)
        fail($sformatf("stripe %s (slot %0d): %0d codewords fail H c = 0 (specification sections 2.2 and 2.3), first %s",
                       st.name, slot, failures, first));
      parity_blocks     += BLOCKS * st.m;
      codewords_checked += BLOCKS;
      readout_order.push_back(slot);
      pr_expect[slot] = null;
      pr_index[slot]  = 0;
      pr_active       = -1;
    end
  endtask

  // ---------------------------------------------------------------- AXI4 slave
  task automatic axi_edge();
    axi_burst_t    burst;
    axi_beat_t     wbeat;
    axi_response_t response;
    bit [39:0]     address;

    // The slave is reset with rst_n and drops every burst, as its own end
    // of the interface does.
    if (rst_n !== 1'b1) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      ar_queue.delete();
      w_beat           = 0;
      r_beat           = 0;
      writes_open      = 0;
      reads_open       = 0;
      write_base_valid = 1'b0;
      aw_held          = 1'b0;
      w_held           = 1'b0;
      ar_held          = 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_awready <= 1'b1;
      axi_wready  <= 1'b1;
      axi_arready <= 1'b1;
      if (core_ports_in_reset() && (axi_awvalid === 1'b1 || axi_wvalid === 1'b1 || axi_arvalid === 1'b1))
        fail("AXI4 transfer offered while the port should be in reset");
      return;
    end
    if (!monitors_on)
      return;

    // held requests
    if (aw_held && (axi_awvalid !== 1'b1 || {axi_awaddr, axi_awlen} !== aw_held_fields))
      fail("AXI4 write address changed or withdrawn before awready");
    if (w_held && (axi_wvalid !== 1'b1 || {axi_wdata, axi_wlast} !== w_held_fields))
      fail("AXI4 write data changed or withdrawn before wready");
    if (ar_held && (axi_arvalid !== 1'b1 || {axi_araddr, axi_arlen} !== ar_held_fields))
      fail("AXI4 read address changed or withdrawn before arready");
    aw_held = (axi_awvalid === 1'b1) && !axi_awready;
    w_held  = (axi_wvalid === 1'b1) && !axi_wready;
    ar_held = (axi_arvalid === 1'b1) && !axi_arready;
    aw_held_fields = {axi_awaddr, axi_awlen};
    w_held_fields  = {axi_wdata, axi_wlast};
    ar_held_fields = {axi_araddr, axi_arlen};

    // write address
    if (axi_awvalid === 1'b1 && axi_awready) begin
      if (axi_awlen !== 8'd15 || axi_awaddr[8:0] !== 9'd0)
        fail($sformatf("AXI4 write burst at %h with awlen %0d: bursts are 16 beats, aligned to 512 bytes",
                       axi_awaddr, axi_awlen));
      if (write_base_valid && axi_awaddr !== write_next)
        fail($sformatf("AXI4 write burst at %h, expected %h next: bursts go out in address order",
                       axi_awaddr, write_next));
      write_next    = axi_awaddr + 40'd512;
      burst.address = axi_awaddr;
      burst.error   = (write_bursts == b_error_burst);
      aw_queue.push_back(burst);
      write_bursts++;
      writes_open++;
      if (writes_open > 4)
        fail("more than four AXI4 write bursts outstanding");
    end

    // write data
    if (axi_wvalid === 1'b1 && axi_wready) begin
      wbeat.data = axi_wdata;
      wbeat.last = axi_wlast;
      w_queue.push_back(wbeat);
    end
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      burst = aw_queue[0];
      wbeat = w_queue.pop_front();
      address = burst.address + 40'(32 * w_beat);
      if (wbeat.last !== (w_beat == 15))
        fail($sformatf("AXI4 write beat %0d of the burst at %h has wlast %b", w_beat, burst.address, wbeat.last));
      if (!burst.error)
        dram[address[39:5]] = wbeat.data;
      w_beat++;
      if (w_beat == 16) begin
        w_beat = 0;
        void'(aw_queue.pop_front());
        response.error = burst.error;
        response.due   = cycle + $urandom_range(axi_delay_max);
        b_queue.push_back(response);
      end
    end

    // write response
    if (axi_bvalid && axi_bready === 1'b1) begin
      writes_open--;
      axi_bvalid <= 1'b0;
    end
    if ((!axi_bvalid || axi_bready === 1'b1) && b_queue.size() > 0 && cycle >= b_queue[0].due &&
        $urandom_range(99) < axi_ready_percent) begin
      response = b_queue.pop_front();
      axi_bvalid <= 1'b1;
      axi_bresp  <= response.error ? 2'b10 : 2'b00;
    end

    // read address
    if (axi_arvalid === 1'b1 && axi_arready) begin
      if (axi_arlen !== 8'd15 || axi_araddr[8:0] !== 9'd0)
        fail($sformatf("AXI4 read burst at %h with arlen %0d: bursts are 16 beats, aligned to 512 bytes",
                       axi_araddr, axi_arlen));
      burst.address = axi_araddr;
      burst.error   = (read_bursts == r_error_burst);
      if (ar_queue.size() == 0)
        r_due = cycle + $urandom_range(axi_delay_max);
      ar_queue.push_back(burst);
      read_bursts++;
      reads_open++;
      if (reads_open > 4)
        fail("more than four AXI4 read bursts outstanding");
    end

    // read data, in burst order
    if (axi_rvalid && axi_rready === 1'b1) begin
      axi_rvalid <= 1'b0;
      r_beat++;
      if (r_beat == 16) begin
        r_beat = 0;
        reads_open--;
        void'(ar_queue.pop_front());
        r_due = cycle + $urandom_range(axi_delay_max);
      end
    end
    if ((!axi_rvalid || axi_rready === 1'b1) && ar_queue.size() > 0 && cycle >= r_due &&
        $urandom_range(99) < axi_ready_percent) begin
      burst   = ar_queue[0];
      address = burst.address + 40'(32 * r_beat);
      axi_rvalid <= 1'b1;
      axi_rdata  <= dram_read(address);
      axi_rresp  <= burst.error ? 2'b10 : 2'b00;
      axi_rlast  <= (r_beat == 15);
    end

    axi_awready <= ($urandom_range(99) < axi_ready_percent);
    axi_wready  <= ($urandom_range(99) < axi_ready_percent);
    axi_arready <= ($urandom_range(99) < axi_ready_percent);
  endtask

  // ---------------------------------------------------------------- sink readies
  task automatic sink_ready_edge();
    if (pt_stall_cycles > 0) begin
      pt_stall_cycles--;
      pt_ready <= 1'b0;
    end
    else begin
      pt_ready <= ($urandom_range(99) < pt_ready_percent);
    end
    pr_ready <= ($urandom_range(99) < pr_ready_percent);
  endtask

  // ==========================================================================
  // Firmware clock edge
  // ==========================================================================

  bit          ack_held      = 1'b0;
  logic [31:0] ack_rdata;
  realtime     ack_rise_time = 0;

  always @(posedge fw_clk) begin
    fw_cycle++;

    if (fw_rst_n === 1'b0) begin
      fw_reset_edges++;
      if (fw_reset_edges >= 4 && (reg_ack !== 1'b0 || reg_irq !== 1'b0) && !fw_port_fault) begin
        fw_port_fault = 1'b1;
        fail($sformatf("reg_ack %b reg_irq %b on edge %0d of firmware reset; both fall in firmware reset (interface sections 6 and 7)",
                       reg_ack, reg_irq, fw_reset_edges));
      end
    end
    else begin
      fw_reset_edges = 0;
      fw_port_fault  = 1'b0;
    end

    // reg_irq is low while the core domain is in reset
    if (core_reset_edges >= 4)
      fw_edges_in_core_reset++;
    else
      fw_edges_in_core_reset = 0;
    if (fw_edges_in_core_reset == 4 && reg_irq !== 1'b0)
      fail("reg_irq still high four firmware cycles into a core reset (interface section 3.3)");

    if (monitors_on && fw_rst_n === 1'b1) begin
      if ($isunknown({reg_ack, reg_irq}))
        fail($sformatf("reg_ack %b or reg_irq %b unknown", reg_ack, reg_irq));
      if (ack_held && reg_ack === 1'b1 && !reg_we && reg_rdata !== ack_rdata)
        fail("reg_rdata changed while reg_ack was high (interface section 2.6)");
    end
    if (!ack_held && reg_ack === 1'b1)
      ack_rise_time = $realtime;
    ack_held  = (reg_ack === 1'b1);
    ack_rdata = reg_rdata;
  end

  // ==========================================================================
  // Firmware driver
  // ==========================================================================

  bit        reg_lock     = 1'b0;
  bit [31:0] events_pending = '0;
  bit [31:0] events_total   = '0;
  realtime   last_ack_time  = 0;

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] result);
    int waited;
    while (reg_lock)
      @(posedge fw_clk);
    reg_lock = 1'b1;

    @(posedge fw_clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;

    waited = 0;
    do begin
      @(posedge fw_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 1000);
    if (waited >= 1000)
      fail($sformatf("register %0s of %h not acknowledged after 1000 firmware cycles",
                     write ? "write" : "read", address));
    result        = reg_rdata;
    last_ack_time = $realtime;
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge fw_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 1000);
    if (waited >= 1000)
      fail($sformatf("reg_ack of %h still high 1000 firmware cycles after reg_req fell", address));
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_reg(bit [11:0] address, bit [31:0] expected, string what,
                            bit [31:0] care = 32'hffff_ffff);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & care) !== (expected & care))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, care));
  endtask

  task automatic command(int op, int slot);
    reg_write(ADDR_COMMAND, 32'(slot << 4 | op));
  endtask

  task automatic expect_state(int slot, int state, string what);
    expect_reg(slot_reg(slot, SLOT_STATUS), 32'(state), what, 32'h7);
  endtask

  task automatic poll_events();
    bit [31:0] value;
    reg_read(ADDR_EVENT, value);
    if (value != 0) begin
      reg_write(ADDR_EVENT, value);
      events_pending |= value;
      events_total   |= value;
    end
  endtask

  task automatic wait_events(bit [31:0] bits, string what, int timeout_cycles = 40000);
    longint start = cycle;
    while ((events_pending & bits) != bits) begin
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: EVENT bits %h not seen after %0d cycles (seen %h)",
                       what, bits, timeout_cycles, events_pending));
        return;
      end
      for (int i = 0; i < 64 && reg_irq !== 1'b1; i++)
        @(posedge fw_clk);
      poll_events();
    end
    events_pending &= ~bits;
  endtask

  // The refusal must show as the event and as nothing else
  task automatic expect_refused(bit [31:0] event_bit, string what);
    poll_events();
    if ((events_pending & event_bit) == 0)
      fail($sformatf("%s was not refused: EVENT bit %h not set", what, event_bit));
    else
      refused_seen++;
    events_pending &= ~event_bit;
  endtask

  task automatic expect_no_events(bit [31:0] bits, string what);
    poll_events();
    if ((events_pending & bits) != 0)
      fail($sformatf("%s: unexpected EVENT bits %h", what, events_pending & bits));
    events_pending &= ~bits;
  endtask

  // ==========================================================================
  // Configuration and stripes
  // ==========================================================================

  word_t  code_shadow [2][32];
  int     profile_b   [2];
  int     profile_x   [2];
  stripe  slot_stripe [4];

  task automatic write_profile(int profile, int b, int x);
    reg_write(ADDR_PROFILE0 + 12'(4 * profile), 32'(x << 8 | b));
    profile_b[profile] = b;
    profile_x[profile] = x;
  endtask

  task automatic write_table_word(int profile, int column, bit [43:0] entries, bit flip_parity = 1'b0);
    reg_write(ADDR_TABLE_LO, entries[31:0]);
    reg_write(ADDR_TABLE_HI, 32'(entries[43:32]));
    reg_write(ADDR_TABLE_CTRL, 32'(flip_parity) << 16 | 32'(profile) << 8 | 32'(column));
    code_shadow[profile][column] = table_word(entries);
    if (flip_parity)
      code_shadow[profile][column][45:44] ^= 2'b11;
  endtask

  task automatic read_table_word(int profile, int column, output word_t word);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(ADDR_TABLE_CTRL, 32'h1000 | 32'(profile) << 8 | 32'(column));
    reg_read(ADDR_TABLE_LO, low);
    reg_read(ADDR_TABLE_HI, high);
    word = {high[13:0], low};
  endtask

  task automatic write_table(int profile, int table_id, int columns);
    for (int d = 0; d < columns; d++) begin
      if (!table_word_legal(code_entries(table_id, d)))
        fail($sformatf("code table %0d column %0d names a unit twice", table_id, d));
      write_table_word(profile, d, code_entries(table_id, d));
    end
  endtask

  function automatic stripe new_stripe(string name, int unsigned tag, int profile, int n, int m);
    stripe st = new(name, tag, profile, n, m, profile_b[profile], profile_x[profile]);
    for (int d = 0; d < 32; d++)
      st.set_code(d, code_shadow[profile][d]);
    return st;
  endfunction

  task automatic write_cfg(int slot, int profile, int n, int m);
    reg_write(slot_reg(slot, SLOT_CFG), 32'(m << 16 | n << 8 | profile));
  endtask

  task automatic open_stripe(int slot, stripe st);
    write_cfg(slot, st.profile, st.n, st.m);
    command(OP_OPEN, slot);
    st.slot = slot;
    slot_stripe[slot] = st;
  endtask

  task automatic write_spill_address(bit [39:0] address);
    reg_write(ADDR_SPILL_LO, {address[31:12], 12'h000});
    reg_write(ADDR_SPILL_HI, 32'(address[39:32]));
  endtask

  // Queue a unit of a stripe that the block is expected to accept
  function automatic int unsigned send_column(stripe st, int column, int gate = 0);
    st.add_unit(column, st.unit_tag(column));
    return push_unit(st.slot, column, st.unit_tag(column), 256, 255, gate);
  endfunction

  task automatic wait_units(int unsigned count, string what, int timeout_cycles = 40000);
    longint start = cycle;
    while (units_completed < count) begin
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: %0d of %0d units sent after %0d cycles, wr_ready %b",
                       what, units_completed, count, timeout_cycles, wr_ready));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_started(int unsigned count, string what, int timeout_cycles = 40000);
    longint start = cycle;
    while (units_started < count) begin
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: unit %0d not started after %0d cycles", what, count, timeout_cycles));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Units have left the host once the last beat is accepted, but the written
  // bits and the mask settle a few cycles later.
  task automatic settle();
    repeat (24) @(posedge clk);
  endtask

  task automatic close_stripe(int slot);
    stripe st = slot_stripe[slot];
    st.solve_parity();
    if (pr_expect[slot] != null)
      fail($sformatf("slot %0d closed again before its readout ended", slot));
    pr_expect[slot] = st;
    pr_index[slot]  = 0;
    command(OP_CLOSE, slot);
    note($sformatf("CLOSE of slot %0d (%s) sent", slot, st.name));
  endtask

  task automatic finish_close(int slot);
    string name = (slot_stripe[slot] != null) ? slot_stripe[slot].name : "?";
    wait_events(ev_close_done(slot), $sformatf("close of slot %0d (%s)", slot, name));
    note($sformatf("stripe %s closed and read out", name));
    if (pr_expect[slot] != null)
      fail($sformatf("close_done of slot %0d before its readout ended (%0d beats seen)", slot, pr_index[slot]));
    else
      stripes_closed++;
    slot_stripe[slot] = null;
  endtask

  task automatic evict_stripe(int slot, bit [39:0] address);
    write_spill_address(address);
    write_base_valid = 1'b1;
    write_next       = address;
    command(OP_EVICT, slot);
  endtask

  task automatic check_evicted(stripe st, bit [39:0] address);
    int     mismatches = 0;
    block_t value;
    string  first = "";
    for (int u = 0; u < st.m; u++)
      for (int k = 0; k < BLOCKS; k++) begin
        value = dram_read(address + 40'(4096 * u + 32 * k));
        if (value != st.acc[u][k]) begin
          if (mismatches == 0)
            first = $sformatf("unit %0d block %0d: memory %h, model %h", u, k, value, st.acc[u][k]);
          mismatches++;
        end
      end
    evicted_blocks += st.m * BLOCKS;
    if (mismatches != 0)
      fail($sformatf("eviction of %s: %0d blocks differ from the model accumulators (interface section 4), first %s",
                     st.name, mismatches, first));
  endtask

  // A refill from memory that the block never wrote
  function automatic void load_from_memory(stripe st, bit [39:0] address);
    for (int u = 0; u < st.m; u++)
      for (int k = 0; k < BLOCKS; k++)
        st.acc[u][k] = dram_read(address + 40'(4096 * u + 32 * k));
  endfunction

  // Returns the mask that the slot holds after the eviction
  task automatic finish_evict(int slot, stripe st, bit [39:0] address, output bit [27:0] mask,
                              input bit expect_error = 1'b0);
    bit [31:0] value;
    wait_events(ev_evict_done(slot), $sformatf("eviction of slot %0d (%s)", slot, st.name));
    reg_read(slot_reg(slot, SLOT_MASK), value);
    mask = value[27:0];
    if (mask !== st.mask())
      fail($sformatf("slot %0d mask %h after eviction, model %h (interface section 3.7)", slot, mask, st.mask()));
    if (expect_error) begin
      expect_reg(slot_reg(slot, SLOT_ERROR), ERR_SPILL, "evict error sets spill");
      expect_state(slot, STATE_OPEN, "slot after an evict error");
      wait_events(ev_slot_error(slot), "slot error event of an evict error", 2000);
      reg_write(slot_reg(slot, SLOT_ERROR), ERR_SPILL);
    end
    else begin
      expect_state(slot, STATE_IDLE, "slot after eviction");
      expect_reg(slot_reg(slot, SLOT_ERROR), 0, "no error after eviction");
      check_evicted(st, address);
      slot_stripe[slot] = null;
    end
    write_base_valid = 1'b0;
  endtask

  task automatic refill_stripe(int slot, stripe st, bit [39:0] address, bit [27:0] mask);
    write_cfg(slot, st.profile, st.n, st.m);
    reg_write(slot_reg(slot, SLOT_MASK), 32'(mask));
    write_spill_address(address);
    command(OP_REFILL, slot);
    st.slot = slot;
    slot_stripe[slot] = st;
  endtask

  task automatic finish_refill(int slot, bit expect_error = 1'b0);
    wait_events(ev_refill_done(slot), $sformatf("refill of slot %0d", slot));
    if (expect_error) begin
      expect_state(slot, STATE_FAILED, "slot after a refill error");
      expect_reg(slot_reg(slot, SLOT_ERROR), ERR_SPILL, "refill error sets spill");
      wait_events(ev_slot_error(slot), "slot error event of a refill error", 2000);
      reg_write(slot_reg(slot, SLOT_ERROR), ERR_SPILL);
    end
    else begin
      expect_reg(slot_reg(slot, SLOT_STATUS), 32'h0f1, $sformatf("slot %0d open with all written bits after refill", slot), 32'h0f7);
      refills_done++;
    end
  endtask

  task automatic check_mask_and_written(int slot, string what);
    stripe st = slot_stripe[slot];
    expect_reg(slot_reg(slot, SLOT_MASK), 32'(st.mask()), {what, ": mask"});
    expect_reg(slot_reg(slot, SLOT_STATUS), 32'(st.written) << 4 | STATE_OPEN,
               {what, ": state and written bits"}, 32'h0f7);
  endtask

  // ==========================================================================
  // Bank arbitration registers
  // ==========================================================================

  // A run that lowers the wait limit sets its own minimum. At the reset
  // limit no update may be displaced at all.
  int wait_limit        = WAIT_LIMIT_RESET;
  int displace_minimum  = 0;
  int displaced_earlier = 0;

  task automatic write_wait_limit(bit [31:0] value);
    reg_write(ADDR_WAIT_LIMIT, value);
    wait_limit = wait_limit_after_write(wait_limit, value);
    expect_reg(ADDR_WAIT_LIMIT, 32'(wait_limit), $sformatf("WAIT_LIMIT after a write of %h", value));
  endtask

  task automatic read_displaced(output int count);
    bit [31:0] value;
    reg_read(ADDR_DISPLACED, value);
    if (value[31:16] != 0)
      fail($sformatf("DISPLACE_COUNT reads %h, reserved bits 31:16 set", value));
    count = int'(value[15:0]);
  endtask

  task automatic report_displacements();
    int count;
    read_displaced(count);
    count += displaced_earlier;
    $display("displacements %0d", count);
    if (displace_minimum == 0 && count != 0)
      fail($sformatf("%0d updates displaced at the reset wait limit of %0d, where background requests never wait long enough (specification section 3.4)",
                     count, WAIT_LIMIT_RESET));
    if (displace_minimum > 0 && count < displace_minimum)
      fail($sformatf("%0d updates displaced, the run needs at least %0d to reach the pending buffer", count, displace_minimum));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserted part way into a cycle, never on an edge
  task automatic core_reset(int edges);
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    core_resets++;
    wait_limit = WAIT_LIMIT_RESET;
    repeat (edges) @(posedge clk);
    #(clk_period_ns * 0.61);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic start_up();
    rst_n    = 1'b0;
    fw_rst_n = 1'b0;
    repeat (8) @(posedge fw_clk);
    monitors_on = 1'b1;
    #(fw_period_ns * 0.45);
    rst_n    = 1'b1;
    fw_rst_n = 1'b1;
    repeat (4) @(posedge fw_clk);
    expect_reg(ADDR_ID, 32'h5844_5031, "ID after reset");
    reg_write(ADDR_IRQ_ENABLE, EV_ALL);
  endtask

  // Common end of a run: nothing left in flight, and no error event that the
  // run did not consume
  task automatic wind_down(bit [31:0] allowed = '0);
    repeat (40) @(posedge clk);
    if (host_queue.size() != 0)
      fail($sformatf("%0d write beats never accepted", host_queue.size()));
    if (pt_expect.size() != 0)
      fail($sformatf("%0d accepted beats never left on the pass-through port", pt_expect.size()));
    for (int s = 0; s < 4; s++)
      if (pr_expect[s] != null)
        fail($sformatf("readout of slot %0d incomplete, %0d beats", s, pr_index[s]));
    expect_no_events(32'h3_f000 & ~allowed, "end of run");
    expect_reg(ADDR_STATUS, 0, "engines idle at the end", 32'h3);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  // One stripe in each slot, weight-4 columns in every data column. Each
  // stripe is closed as soon as its last unit is in, and its readout runs
  // under the next stripe's units.
  task automatic run_workload();
    int    n_list [4] = '{14, 8, 14, 8};
    stripe st [4];
    int unsigned last_unit [4];
    real   per_block;

    write_profile(0, 37, 1);
    write_profile(1, 200, 2);
    write_table(0, TABLE_FULL_A, 14);
    write_table(1, TABLE_FULL_B, 8);

    for (int i = 0; i < 4; i++) begin
      st[i] = new_stripe($sformatf("W%0d", i), 100 + i, i % 2, n_list[i], 4);
      open_stripe(i, st[i]);
    end

    measure_blocks = 1'b1;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < st[i].n; j++)
        last_unit[i] = send_column(st[i], (i % 2 == 0) ? j : st[i].n - 1 - j);

    for (int i = 0; i < 4; i++) begin
      wait_units(last_unit[i], $sformatf("stripe %s", st[i].name));
      settle();
      check_mask_and_written(i, st[i].name);
      close_stripe(i);
    end
    measure_blocks = 1'b0;
    for (int i = 0; i < 4; i++)
      finish_close(i);

    per_block = real'(last_block_cycle - first_block_cycle) / real'(measured_blocks - 1);
    $display("FIGURE cycles_per_block %0.4f", per_block);
    figure_text = $sformatf(" cycles_per_block=%0.4f", per_block);
    if (pt_beats_timed != beats_accepted)
      fail($sformatf("only %0d of %0d beats were timed against L", pt_beats_timed, beats_accepted));
    wind_down();
  endtask

  // Full rate holds when the window has no stall at all
  task automatic check_full_rate(string what);
    real per_block = real'(last_block_cycle - first_block_cycle) / real'(measured_blocks - 1);
    note($sformatf("%s: %0d blocks, %0.4f cycles per block", what, measured_blocks, per_block));
    if (per_block > 2.0)
      fail($sformatf("%s: %0.4f cycles per block, the specification (section 3.1) gives 2 for every legal table",
                     what, per_block));
  endtask

  // ---------------------------------------------------------------- mixed
  // m of 1 to 4, weights 0 to 4, unit order changing from column to column,
  // units of the four slots interleaved and columns out of order
  task automatic run_mixed();
    stripe st [4];
    int    order [4][8] = '{'{3, 0, 4, 2, 1, 0, 0, 0},
                           '{6, 1, 5, 0, 3, 2, 4, 0},
                           '{2, 5, 0, 4, 1, 3, 0, 0},
                           '{7, 0, 6, 1, 5, 2, 4, 3}};
    int    sent [4] = '{0, 0, 0, 0};
    int unsigned last;
    int    remaining;

    write_profile(0, 255, 1);
    write_profile(1, 1, 2);
    write_table(0, TABLE_MIXED, 7);
    write_table(1, TABLE_FULL_B, 8);

    st[0] = new_stripe("M0", 200, 0, 5, 1);
    st[1] = new_stripe("M1", 201, 0, 7, 2);
    st[2] = new_stripe("M2", 202, 0, 6, 3);
    st[3] = new_stripe("M3", 203, 1, 8, 4);
    for (int s = 0; s < 4; s++)
      open_stripe(s, st[s]);

    measure_blocks = 1'b1;
    remaining = 26;
    while (remaining > 0)
      for (int s = 3; s >= 0; s--)
        if (sent[s] < st[s].n) begin
          last = send_column(st[s], order[s][sent[s]]);
          sent[s]++;
          remaining--;
        end
    wait_units(last, "mixed stream");
    measure_blocks = 1'b0;
    check_full_rate("mixed stream");
    settle();

    for (int s = 0; s < 4; s++) begin
      check_mask_and_written(s, st[s].name);
      close_stripe(s);
    end
    for (int s = 0; s < 4; s++)
      finish_close(s);
    wind_down();
  endtask

  // ---------------------------------------------------------------- evict_bg
  // Readout of slot 1 and eviction of slot 2 under a full-rate weight-4
  // stream, then CLOSE and EVICT issued while the last units are arriving
  task automatic run_evict_bg();
    stripe       e1;
    stripe       e2;
    stripe       s0;
    stripe       s3;
    int unsigned last;
    int unsigned s0_last;
    bit [27:0]   mask;
    bit [39:0]   address2 = 40'h12_0004_0000;
    bit [39:0]   address3 = 40'h12_0008_0000;

    write_profile(0, 37, 1);
    write_profile(1, 90, 2);
    write_table(0, TABLE_FULL_A, 6);
    write_table(1, TABLE_FULL_B, 6);
    axi_ready_percent = 70;
    axi_delay_max     = 6;

    e1 = new_stripe("E1", 300, 1, 3, 4);
    e2 = new_stripe("E2", 301, 0, 4, 4);
    open_stripe(1, e1);
    open_stripe(2, e2);
    for (int d = 0; d < 3; d++) begin
      void'(send_column(e1, d));
      last = send_column(e2, 2 - d);
    end
    wait_units(last, "background stripes");

    s0 = new_stripe("S0", 302, 0, 6, 4);
    s3 = new_stripe("S3", 303, 1, 2, 4);
    open_stripe(0, s0);
    open_stripe(3, s3);
    settle();

    measure_blocks = 1'b1;
    for (int d = 0; d < 6; d++)
      s0_last = send_column(s0, d);
    last = send_column(s3, 1);
    last = send_column(s3, 0);

    wait_started(s0_last - 5, "stream start");
    close_stripe(1);
    evict_stripe(2, address2);

    wait_started(s0_last, "last unit of S0");
    repeat (20) @(posedge clk);
    close_stripe(0);

    wait_started(last, "last unit of S3");
    wait_units(last, "stream end");
    measure_blocks = 1'b0;
    evict_stripe(3, address3);

    finish_close(1);
    finish_evict(2, e2, address2, mask);
    finish_close(0);
    finish_evict(3, s3, address3, mask);
    check_full_rate("stream under readout and eviction");

    // E2 comes back with its last column
    refill_stripe(2, e2, address2, 28'h7);
    finish_refill(2);
    last = send_column(e2, 3);
    wait_units(last, "E2 last column");
    settle();
    close_stripe(2);
    finish_close(2);
    wind_down();
  endtask

  // ---------------------------------------------------------------- refill_bg
  // Refill of slot 2 under a full-rate weight-4 stream into slots 0 and 3.
  // The refill's bank writes meet the lanes' reads and writes in every
  // bank; the refill must end while the stream still runs, the stream must
  // keep its rate, and all three stripes must close with the model's parity.
  task automatic run_refill_bg();
    stripe       r2;
    stripe       s0;
    stripe       s3;
    int unsigned last;
    int unsigned first;
    int unsigned at_refill;
    bit [27:0]   mask;
    bit [39:0]   address2 = 40'h13_0010_0000;
    int          used [3] = '{0, 2, 3};

    write_profile(0, 37, 1);
    write_profile(1, 90, 2);
    write_table(0, TABLE_FULL_A, 6);
    write_table(1, TABLE_FULL_B, 6);
    // Memory answers each read burst after up to 40 cycles, so that the
    // refill's requests come in bursts with gaps between them
    axi_delay_max = 40;

    // R2 gets three of its four columns and goes to memory
    r2 = new_stripe("R2", 500, 1, 4, 4);
    open_stripe(2, r2);
    for (int d = 0; d < 3; d++)
      last = send_column(r2, d);
    wait_units(last, "R2 first columns");
    settle();
    evict_stripe(2, address2);
    finish_evict(2, r2, address2, mask);

    s0 = new_stripe("S0", 501, 0, 6, 4);
    s3 = new_stripe("S3", 502, 1, 6, 4);
    open_stripe(0, s0);
    open_stripe(3, s3);
    settle();

    measure_blocks = 1'b1;
    for (int d = 0; d < 6; d++) begin
      last = send_column(s0, d);
      if (d == 0)
        first = last;
      last = send_column(s3, 5 - d);
    end
    wait_started(first + 1, "second unit of the stream");
    refill_stripe(2, r2, address2, mask);
    finish_refill(2);
    at_refill = units_completed;
    note($sformatf("refill under a stream: refill done with %0d of %0d units sent", at_refill, last));
    if (at_refill >= last)
      fail($sformatf("refill under a stream: the refill ended after the stream (%0d of %0d units sent), so the two did not overlap",
                     at_refill, last));
    wait_units(last, "stream end");
    measure_blocks = 1'b0;
    check_full_rate("stream under refill");

    // R2 gets its last column after the refill
    last = send_column(r2, 3);
    wait_units(last, "R2 last column");
    settle();
    foreach (used[i])
      check_mask_and_written(used[i], slot_stripe[used[i]].name);
    foreach (used[i])
      close_stripe(used[i]);
    foreach (used[i])
      finish_close(used[i]);
    wind_down();
  endtask

  // ---------------------------------------------------------------- two_stripes
  // Three stripes back to back in slot 0. The second touches only units 0
  // and 2, so units 1 and 3 hold the first stripe's parity and must read as
  // zero.
  task automatic run_two_stripes();
    stripe       a;
    stripe       b;
    stripe       c;
    int unsigned last;

    write_profile(0, 5, 1);
    write_profile(1, 128, 2);
    write_table(0, TABLE_FULL_A, 4);
    write_table(1, TABLE_SPARSE, 8);

    a = new_stripe("A", 400, 0, 4, 4);
    open_stripe(0, a);
    for (int d = 0; d < 4; d++)
      last = send_column(a, d);
    wait_units(last, "stripe A");
    settle();
    close_stripe(0);
    finish_close(0);

    b = new_stripe("B", 401, 1, 8, 4);
    open_stripe(0, b);
    for (int d = 7; d >= 0; d--)
      last = send_column(b, d);
    wait_units(last, "stripe B");
    settle();
    check_mask_and_written(0, "stripe B");
    close_stripe(0);
    finish_close(0);

    c = new_stripe("C", 402, 0, 2, 2);
    open_stripe(0, c);
    last = send_column(c, 1);
    last = send_column(c, 0);
    wait_units(last, "stripe C");
    settle();
    close_stripe(0);
    finish_close(0);
    wind_down();
  endtask

  // ---------------------------------------------------------------- backpressure
  task automatic run_backpressure();
    stripe       x;
    stripe       y;
    int unsigned last;

    write_profile(0, 129, 2);
    write_profile(1, 64, 1);
    write_table(0, TABLE_FULL_A, 4);
    write_table(1, TABLE_MIXED, 5);

    pt_ready_percent  = 60;
    pr_ready_percent  = 40;
    host_idle_percent = 15;

    x = new_stripe("X", 500, 0, 4, 4);
    y = new_stripe("Y", 501, 1, 5, 3);
    open_stripe(0, x);
    open_stripe(1, y);
    for (int d = 0; d < 4; d++)
      last = send_column(x, d);
    wait_units(last, "stripe X");
    settle();
    close_stripe(0);

    for (int d = 0; d < 5; d++)
      last = send_column(y, 4 - d);
    wait_started(last - 3, "stripe Y");
    pt_stall_cycles = 40;
    wait_started(last - 1, "stripe Y");
    host_idle_percent = 0;
    pt_ready_percent  = 50;
    wait_units(last, "stripe Y");
    settle();
    close_stripe(1);
    finish_close(0);
    finish_close(1);
    wind_down();
  endtask

  // ---------------------------------------------------------------- spill_errors
  task automatic run_spill_errors();
    stripe       p;
    stripe       q;
    int unsigned last;
    bit [27:0]   mask;
    bit [39:0]   address_p = 40'hab_cdef_1000;
    bit [39:0]   address_q = 40'h00_0000_0000;

    write_profile(0, 3, 2);
    write_profile(1, 250, 1);
    write_table(0, TABLE_FULL_A, 4);
    write_table(1, TABLE_SPARSE, 3);
    axi_ready_percent = 50;
    axi_delay_max     = 8;

    p = new_stripe("P", 600, 0, 4, 4);
    open_stripe(0, p);
    for (int d = 0; d < 3; d++)
      last = send_column(p, d);
    wait_units(last, "stripe P");
    settle();

    // SLVERR on the sixth write response: the slot stays open with its parity
    b_error_burst = write_bursts + 5;
    evict_stripe(0, address_p);
    finish_evict(0, p, address_p, mask, 1'b1);
    b_error_burst = -1;
    check_mask_and_written(0, "P after the failed eviction");

    evict_stripe(0, address_p);
    finish_evict(0, p, address_p, mask);

    // SLVERR on the eleventh read burst: the slot fails
    r_error_burst = read_bursts + 10;
    refill_stripe(1, p, address_p, mask);
    finish_refill(1, 1'b1);
    r_error_burst = -1;

    command(OP_REFILL, 1);
    finish_refill(1);
    last = send_column(p, 3);
    wait_units(last, "last column of P");
    settle();
    close_stripe(1);
    finish_close(1);

    // Unit 1 of Q is never written, so eviction sends zeros over P's parity
    q = new_stripe("Q", 601, 1, 3, 2);
    open_stripe(0, q);
    for (int d = 0; d < 3; d++)
      last = send_column(q, d);
    wait_units(last, "stripe Q");
    settle();
    check_mask_and_written(0, "stripe Q");
    evict_stripe(0, address_q);
    finish_evict(0, q, address_q, mask);
    refill_stripe(3, q, address_q, mask);
    finish_refill(3);
    close_stripe(3);
    finish_close(3);
    wind_down();
  endtask

  // ---------------------------------------------------------------- errors
  task automatic run_errors();
    stripe       s;
    stripe       t;
    stripe       u;
    word_t       word;
    bit [43:0]   twice;
    bit [31:0]   value;
    int unsigned last;
    int          waited;

    // register map
    expect_reg(12'h014, 0, "unlisted address");
    expect_reg(12'h0fc, 0, "unlisted address");
    reg_write(12'h014, 32'hffff_ffff);
    expect_reg(12'h014, 0, "write to an unlisted address");
    reg_write(ADDR_SPILL_LO, 32'hffff_ffff);
    expect_reg(ADDR_SPILL_LO, 32'hffff_f000, "SPILL_ADDR_LO reserved bits");
    reg_write(ADDR_SPILL_HI, 32'hffff_ffff);
    expect_reg(ADDR_SPILL_HI, 32'h0000_00ff, "SPILL_ADDR_HI reserved bits");
    reg_write(ADDR_PROFILE0 + 4, 32'hffff_ffff);
    expect_reg(ADDR_PROFILE0 + 4, 32'h0000_03ff, "PROFILE1 reserved bits");
    reg_write(slot_reg(2, SLOT_CFG), 32'hffff_ffff);
    expect_reg(slot_reg(2, SLOT_CFG), 32'h0007_1f01, "SLOT2_CFG reserved bits");
    reg_write(ADDR_TABLE_HI, 32'hffff_ffff);
    expect_reg(ADDR_TABLE_HI, 32'h0000_3fff, "TABLE_DATA_HI reserved bits");
    expect_reg(ADDR_COMMAND, 0, "COMMAND reads zero");
    expect_reg(ADDR_TABLE_CTRL, 0, "TABLE_CTRL reads zero");
    expect_reg(ADDR_IRQ_ENABLE, EV_ALL, "IRQ_ENABLE");

    write_profile(0, 17, 1);
    write_profile(1, 201, 1);
    // A read has no side effect: every register of the map that holds a
    // value reads the same twice in a row
    begin
      bit [11:0] held [8] = '{ADDR_SPILL_LO, ADDR_SPILL_HI, ADDR_PROFILE0, ADDR_PROFILE0 + 12'h4,
                              ADDR_TABLE_HI, ADDR_IRQ_ENABLE, slot_reg(2, SLOT_CFG), slot_reg(2, SLOT_MASK)};
      bit [31:0] first_read;
      foreach (held[i]) begin
        reg_read(held[i], first_read);
        expect_reg(held[i], first_read, $sformatf("second read of register %h", held[i]));
      end
      expect_reg(ADDR_PROFILE0, 32'h0000_0111, "PROFILE0 after two reads");
      expect_reg(ADDR_PROFILE0 + 12'h4, 32'h0000_01c9, "PROFILE1 after two reads");
    end
    write_table(0, TABLE_FULL_A, 4);
    write_table(1, TABLE_MIXED, 4);
    read_table_word(1, 2, word);
    if (word !== code_shadow[1][2])
      fail($sformatf("table word read back as %h, expected %h with both parity bits", word, code_shadow[1][2]));

    // interrupt on a refused table write
    reg_write(ADDR_IRQ_ENABLE, EV_TABLE_REFUSED);
    twice = code_entries(TABLE_FULL_A, 3);
    twice[10:0] = {1'b1, twice[19:18], 8'h44};
    reg_write(ADDR_TABLE_LO, twice[31:0]);
    reg_write(ADDR_TABLE_HI, 32'(twice[43:32]));
    reg_write(ADDR_TABLE_CTRL, 32'd3);
    waited = 0;
    while (reg_irq !== 1'b1 && waited < 40) begin
      @(posedge fw_clk);
      waited++;
    end
    if (reg_irq !== 1'b1)
      fail("reg_irq did not rise on an enabled table_refused event");
    expect_reg(ADDR_EVENT, EV_TABLE_REFUSED, "table_refused of a word naming a unit twice");
    reg_write(ADDR_EVENT, EV_TABLE_REFUSED);
    repeat (12) @(posedge fw_clk);
    if (reg_irq !== 1'b0)
      fail("reg_irq still high after its event was cleared");
    refused_seen++;
    read_table_word(0, 3, word);
    if (word !== code_shadow[0][3])
      fail($sformatf("refused table write changed the word to %h", word));
    reg_write(ADDR_IRQ_ENABLE, EV_ALL);

    // refused commands
    s = new_stripe("S", 700, 0, 3, 4);
    open_stripe(0, s);
    expect_state(0, STATE_OPEN, "OPEN");
    command(OP_OPEN, 0);
    expect_refused(EV_CMD_REFUSED, "OPEN of an open slot");
    command(OP_REFILL, 0);
    expect_refused(EV_CMD_REFUSED, "REFILL of an open slot");
    command(OP_CLOSE, 1);
    expect_refused(EV_CMD_REFUSED, "CLOSE of an idle slot");
    command(OP_EVICT, 1);
    expect_refused(EV_CMD_REFUSED, "EVICT of an idle slot");
    command(OP_RELEASE, 1);
    expect_refused(EV_CMD_REFUSED, "RELEASE of an idle slot");
    command(0, 2);
    expect_refused(EV_CMD_REFUSED, "op 0");
    command(6, 2);
    expect_refused(EV_CMD_REFUSED, "op 6");
    command(7, 2);
    expect_refused(EV_CMD_REFUSED, "op 7");
    write_cfg(1, 0, 0, 4);
    command(OP_OPEN, 1);
    expect_refused(EV_CMD_REFUSED, "OPEN with n = 0");
    write_cfg(1, 0, 29, 4);
    command(OP_OPEN, 1);
    expect_refused(EV_CMD_REFUSED, "OPEN with n = 29");
    write_cfg(1, 0, 3, 0);
    command(OP_OPEN, 1);
    expect_refused(EV_CMD_REFUSED, "OPEN with m = 0");
    write_cfg(1, 0, 3, 5);
    command(OP_OPEN, 1);
    expect_refused(EV_CMD_REFUSED, "OPEN with m = 5");
    reg_write(slot_reg(0, SLOT_MASK), 32'h1);
    expect_refused(EV_CMD_REFUSED, "SLOT0_MASK write while open");
    reg_write(ADDR_PROFILE0, 32'h0000_0102);
    expect_refused(EV_TABLE_REFUSED, "PROFILE0 write while in use");
    expect_reg(ADDR_PROFILE0, 32'h0000_0111, "PROFILE0 after a refused write");
    write_table_word(0, 1, code_entries(TABLE_FULL_A, 5));
    expect_refused(EV_TABLE_REFUSED, "table write to a profile in use");
    code_shadow[0][1] = table_word(code_entries(TABLE_FULL_A, 1));
    read_table_word(0, 1, word);
    if (word !== code_shadow[0][1])
      fail($sformatf("refused table write changed profile 0 column 1 to %h", word));
    expect_state(0, STATE_OPEN, "slot 0 after refused commands");
    expect_state(1, STATE_IDLE, "slot 1 after refused commands");
    expect_reg(slot_reg(0, SLOT_MASK), 0, "slot 0 mask after a refused write");

    // refused units: repeat, range, slot not open, then close after n - 1
    void'(send_column(s, 0));
    void'(push_unit(0, 0, 32'h7777_0000));
    void'(push_unit(0, 3, 32'h7777_0001));
    void'(push_unit(1, 30, 32'h7777_0002));
    last = send_column(s, 1);
    wait_units(last, "units of S");
    settle();
    expect_reg(slot_reg(0, SLOT_ERROR), ERR_COLUMN_REPEAT | ERR_COLUMN_RANGE, "repeated and out-of-range columns");
    expect_reg(slot_reg(1, SLOT_ERROR), ERR_NOT_OPEN, "unit for an idle slot");
    check_mask_and_written(0, "S after refused units");
    command(OP_CLOSE, 0);
    expect_refused(EV_CMD_REFUSED, "CLOSE after n - 1 columns");
    expect_reg(slot_reg(0, SLOT_ERROR), ERR_COLUMN_REPEAT | ERR_COLUMN_RANGE | ERR_CLOSE_REFUSED,
               "close_refused");
    expect_state(0, STATE_OPEN, "slot 0 after a refused CLOSE");
    wait_events(ev_slot_error(0) | ev_slot_error(1), "slot error events", 2000);
    reg_write(slot_reg(0, SLOT_ERROR), 32'h7f);
    reg_write(slot_reg(1, SLOT_ERROR), 32'h7f);
    expect_reg(slot_reg(0, SLOT_ERROR), 0, "SLOT0_ERROR cleared");
    last = send_column(s, 2);
    wait_units(last, "last column of S");
    settle();
    close_stripe(0);
    finish_close(0);

    // table parity error: the unit is taken but adds nothing
    write_table_word(1, 1, code_entries(TABLE_MIXED, 1) | 44'h400, 1'b1);
    read_table_word(1, 1, word);
    if (word !== code_shadow[1][1] || table_word_good(word))
      fail($sformatf("word written with flip_parity reads %h, expected %h", word, code_shadow[1][1]));
    t = new_stripe("T", 701, 1, 3, 3);
    open_stripe(2, t);
    void'(send_column(t, 0));
    t.drop_unit(1, t.unit_tag(1));
    void'(push_unit(2, 1, t.unit_tag(1)));
    last = send_column(t, 2);
    wait_units(last, "units of T");
    settle();
    expect_reg(slot_reg(2, SLOT_ERROR), ERR_TABLE_PARITY, "table parity error");
    expect_reg(slot_reg(2, SLOT_MASK), 32'h7, "mask after a table parity error");
    wait_events(ev_slot_error(2), "slot error event of a table parity error", 2000);
    reg_write(slot_reg(2, SLOT_ERROR), 32'h7f);
    close_stripe(2);
    finish_close(2);

    // malformed units: one short, one past its end
    u = new_stripe("U", 702, 0, 2, 2);
    open_stripe(3, u);
    void'(push_unit(3, 0, 32'h7777_0003, 100, 99));
    last = push_unit(3, 1, 32'h7777_0004, 300, 299);
    wait_units(last, "malformed units");
    settle();
    expect_reg(slot_reg(3, SLOT_ERROR), ERR_UNIT_LENGTH, "unit_length");
    expect_reg(slot_reg(3, SLOT_STATUS), 32'h200 | STATE_OPEN, "damaged", 32'h207);
    command(OP_CLOSE, 3);
    expect_refused(EV_CMD_REFUSED, "CLOSE of a damaged slot");
    expect_reg(slot_reg(3, SLOT_ERROR), ERR_UNIT_LENGTH | ERR_CLOSE_REFUSED, "close_refused of a damaged slot");
    wait_events(ev_slot_error(3), "slot error event of a malformed unit", 2000);
    reg_write(slot_reg(3, SLOT_ERROR), 32'h7f);
    command(OP_RELEASE, 3);
    expect_state(3, STATE_IDLE, "RELEASE");

    // RELEASE of an open slot with no unit in flight is taken in whatever
    // core cycle it lands: eight tries, each a firmware cycle later
    for (int k = 0; k < 8; k++) begin
      u = new_stripe($sformatf("R%0d", k), 710 + k, 0, 2, 2);
      open_stripe(3, u);
      expect_state(3, STATE_OPEN, $sformatf("OPEN before RELEASE, try %0d", k));
      repeat (k) @(posedge fw_clk);
      command(OP_RELEASE, 3);
      expect_state(3, STATE_IDLE, $sformatf("RELEASE of an open slot with no unit in flight, try %0d", k));
    end

    u = new_stripe("U2", 703, 0, 2, 2);
    open_stripe(3, u);
    expect_reg(slot_reg(3, SLOT_STATUS), STATE_OPEN, "OPEN clears damaged", 32'h2f7);
    void'(send_column(u, 1));
    last = send_column(u, 0);
    wait_units(last, "U2");
    settle();
    close_stripe(3);
    finish_close(3);

    // n = 1: column 0 alone completes the mask
    u = new_stripe("U3", 704, 0, 1, 2);
    open_stripe(1, u);
    command(OP_CLOSE, 1);
    expect_refused(EV_CMD_REFUSED, "CLOSE of a stripe of one column before the column");
    expect_reg(slot_reg(1, SLOT_ERROR), ERR_CLOSE_REFUSED, "close_refused with n = 1");
    expect_state(1, STATE_OPEN, "slot 1 after a refused CLOSE");
    wait_events(ev_slot_error(1), "slot error event of a refused CLOSE", 2000);
    reg_write(slot_reg(1, SLOT_ERROR), 32'h7f);
    last = send_column(u, 0);
    wait_units(last, "U3");
    settle();
    close_stripe(1);
    finish_close(1);
    wind_down();
  endtask

  // ---------------------------------------------------------------- mask_roundtrip
  task automatic run_mask_roundtrip();
    stripe       s;
    stripe       t;
    stripe       u;
    int unsigned last;
    bit [27:0]   mask;
    bit [39:0]   address_s = 40'h7f_0000_0000;
    bit [39:0]   address_u = 40'h01_2345_6000;

    write_profile(0, 77, 2);
    write_table(0, TABLE_FULL_A, 6);

    s = new_stripe("S", 800, 0, 6, 4);
    open_stripe(0, s);
    for (int d = 0; d < 6; d += 2)
      last = send_column(s, d);
    wait_units(last, "first half of S");
    settle();
    evict_stripe(0, address_s);
    finish_evict(0, s, address_s, mask);
    if (mask !== 28'b010101)
      fail($sformatf("saved mask %b", mask));

    t = new_stripe("T", 801, 0, 2, 4);
    open_stripe(0, t);
    void'(send_column(t, 1));

    // The rest of S goes to slot 2 while it refills, so it waits in the update FIFO
    refill_stripe(2, s, address_s, mask);
    for (int d = 5; d > 0; d -= 2)
      last = send_column(s, d);
    expect_state(2, STATE_REFILLING, "REFILL");
    void'(send_column(t, 0));
    finish_refill(2);
    wait_units(last + 1, "rest of S and T");
    settle();
    close_stripe(2);
    close_stripe(0);
    finish_close(0);
    finish_close(2);

    // the same across a core reset
    u = new_stripe("U", 802, 0, 4, 4);
    open_stripe(1, u);
    void'(send_column(u, 3));
    last = send_column(u, 0);
    wait_units(last, "first half of U");
    settle();
    evict_stripe(1, address_u);
    finish_evict(1, u, address_u, mask);
    wind_down();

    core_reset(10);
    repeat (8) @(posedge clk);
    expect_reg(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after core reset");
    expect_reg(ADDR_PROFILE0, 0, "PROFILE0 after core reset");
    expect_reg(slot_reg(1, SLOT_MASK), 0, "SLOT1_MASK after core reset");
    expect_reg(ADDR_ID, 32'h5844_5031, "ID after core reset");
    reg_write(ADDR_IRQ_ENABLE, EV_ALL);
    write_profile(0, 77, 2);
    write_table(0, TABLE_FULL_A, 4);

    refill_stripe(3, u, address_u, mask);
    finish_refill(3);
    void'(send_column(u, 2));
    last = send_column(u, 1);
    wait_units(last, "rest of U");
    settle();
    check_mask_and_written(3, "U after refill");
    close_stripe(3);
    finish_close(3);
    wind_down();
  endtask

  // ---------------------------------------------------------------- reset_core
  task automatic reset_config();
    reg_write(ADDR_IRQ_ENABLE, EV_ALL);
    write_profile(0, 11, 1);
    write_table(0, TABLE_FULL_A, 3);
  endtask

  task automatic run_reset_core();
    stripe       v;
    stripe       w;
    stripe       r;
    int unsigned last;
    bit [27:0]   mask;
    bit [31:0]   value;
    bit [31:0]   early_value;
    bit          early_done = 1'b0;
    bit [39:0]   address_v = 40'h00_1000_0000;
    bit [39:0]   address_r = 40'h00_2000_0000;
    longint      start;

    reset_config();
    axi_ready_percent = 40;
    axi_delay_max     = 6;

    v = new_stripe("V", 900, 0, 2, 4);
    w = new_stripe("W", 901, 0, 3, 4);
    open_stripe(1, v);
    open_stripe(0, w);
    void'(send_column(v, 0));
    void'(send_column(v, 1));
    last = send_column(w, 0);
    wait_units(last, "V and W");
    settle();

    // an enabled event left pending, so that reg_irq is high going in
    command(0, 0);
    repeat (10) @(posedge fw_clk);
    if (reg_irq !== 1'b1)
      fail("reg_irq low with cmd_refused pending and enabled");

    // Core reset in the middle of an eviction burst and of a unit of W. The
    // rest of the unit then finds slot 0 idle.
    evict_stripe(1, address_v);
    wait (write_bursts > 0);
    last = push_unit(0, 1, w.unit_tag(1));
    start = cycle;
    while (!(w_beat >= 4 && w_beat <= 12 && host_beat_index >= 40 && host_beat_index <= 200 &&
             units_started == last)) begin
      if (cycle - start > 4000) begin
        fail("no cycle found with both an AXI4 burst and a unit half sent");
        break;
      end
      @(posedge clk);
    end
    note($sformatf("core reset at AXI4 beat %0d of a burst and write beat %0d of a unit", w_beat, host_beat_index));
    // a register read raised while the core is in reset completes after it
    fork
      begin
        wait (core_reset_edges >= 5);
        reg_read(slot_reg(1, SLOT_STATUS), early_value);
        early_done = 1'b1;
      end
    join_none
    core_reset(16);
    slot_stripe[0] = null;
    slot_stripe[1] = null;

    // first cycle after reset: a register access and the rest of the unit
    reg_read(ADDR_ID, value);
    if (value !== 32'h5844_5031)
      fail($sformatf("ID read in the first cycle after core reset gave %h", value));
    if (!early_done || ack_rise_time < core_release_time)
      fail("register read raised in core reset was acknowledged before the reset ended (interface section 6)");
    wait_units(last, "rest of the unit after reset");
    settle();
    expect_reg(slot_reg(0, SLOT_ERROR), ERR_NOT_OPEN, "rest of a unit after core reset is refused");
    expect_reg(slot_reg(0, SLOT_STATUS), 0, "slot 0 after core reset");
    expect_reg(slot_reg(0, SLOT_MASK), 0, "slot 0 mask after core reset");
    expect_reg(slot_reg(1, SLOT_STATUS), 0, "slot 1, evicting at the reset");
    expect_reg(ADDR_STATUS, 0, "engines after core reset");
    expect_reg(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after core reset");
    expect_reg(ADDR_PROFILE0, 0, "PROFILE0 after core reset");
    expect_reg(ADDR_SPILL_LO, 0, "SPILL_ADDR_LO after core reset");
    expect_reg(ADDR_EVENT, ev_slot_error(0), "EVENT after core reset and a refused unit");
    reg_write(ADDR_EVENT, ev_slot_error(0));
    reg_write(slot_reg(0, SLOT_ERROR), 32'h7f);
    refused_seen++;

    // Second reset in a unit. Firmware reopens the slot before the stalled
    // tail arrives, so the tail is a new, short unit.
    reset_config();
    w = new_stripe("W2", 902, 0, 1, 2);
    open_stripe(0, w);
    last = push_unit(0, 0, w.unit_tag(0));
    wait (units_started >= last && host_beat_index >= 128);
    host_hold = 1'b1;
    while (wr_valid)
      @(posedge clk);
    core_reset(12);
    reg_read(ADDR_ID, value);
    if (value !== 32'h5844_5031)
      fail($sformatf("ID read in the first cycle after core reset gave %h", value));
    reset_config();
    open_stripe(0, w);
    host_hold = 1'b0;
    wait_units(last, "stalled tail");
    settle();
    expect_reg(slot_reg(0, SLOT_ERROR), ERR_UNIT_LENGTH, "tail after reopen is malformed");
    expect_reg(slot_reg(0, SLOT_STATUS), 32'h200 | STATE_OPEN, "tail leaves the slot damaged", 32'h207);
    expect_reg(slot_reg(0, SLOT_MASK), 32'h1, "tail takes column 0");
    command(OP_CLOSE, 0);
    expect_refused(EV_CMD_REFUSED, "CLOSE after a malformed tail");
    expect_reg(slot_reg(0, SLOT_ERROR), ERR_UNIT_LENGTH | ERR_CLOSE_REFUSED, "close_refused after a malformed tail");
    wait_events(ev_slot_error(0), "slot error of the tail", 2000);
    reg_write(slot_reg(0, SLOT_ERROR), 32'h7f);
    command(OP_RELEASE, 0);

    // the AXI4 port and a full stripe after the resets
    r = new_stripe("R", 903, 0, 2, 4);
    open_stripe(0, r);
    void'(send_column(r, 1));
    last = send_column(r, 0);
    wait_units(last, "stripe R");
    settle();
    evict_stripe(0, address_r);
    finish_evict(0, r, address_r, mask);
    refill_stripe(1, r, address_r, mask);
    finish_refill(1);
    close_stripe(1);
    finish_close(1);
    wind_down();

    // Scan capture: scan_mode high, scan_en low. rst_n reaches the ports
    // without the synchronizers, and the block otherwise runs as in func.
    // The reset lands while pt_ready holds a beat, so that pt_valid has to
    // fall on the first edge.
    scan_mode = 1'b1;
    core_reset(6);
    reset_config();
    r = new_stripe("R1", 904, 0, 3, 4);
    open_stripe(2, r);
    last = push_unit(2, 0, r.unit_tag(0));
    wait (units_started >= last && host_beat_index >= 64);
    pt_stall_cycles = 40;
    repeat (12) @(posedge clk);
    if (pt_valid !== 1'b1)
      fail("no pass-through beat held by pt_ready low before the scan-mode reset");
    core_reset(6);
    slot_stripe[2] = null;
    wait_units(last, "rest of the unit after the scan-mode reset");
    settle();
    expect_reg(slot_reg(2, SLOT_ERROR), ERR_NOT_OPEN, "rest of a unit after the scan-mode reset is refused");
    reg_write(ADDR_EVENT, ev_slot_error(2));
    reg_write(slot_reg(2, SLOT_ERROR), 32'h7f);
    refused_seen++;

    reset_config();
    r = new_stripe("R2", 905, 0, 3, 4);
    open_stripe(2, r);
    for (int d = 2; d >= 0; d--)
      last = send_column(r, d);
    wait_units(last, "stripe R2 with scan_mode high");
    settle();
    check_mask_and_written(2, "R2 with scan_mode high");
    close_stripe(2);
    finish_close(2);
    wind_down();
    scan_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------- reset_fw
  // Firmware reset with the port in the middle of an access, under a
  // full-rate stream and a readout
  task automatic fw_reset_during(bit write, bit [11:0] address, bit [31:0] data, bit after_ack);
    int waited = 0;
    while (reg_lock)
      @(posedge fw_clk);
    reg_lock = 1'b1;
    @(posedge fw_clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    if (after_ack) begin
      while (reg_ack !== 1'b1 && waited < 1000) begin
        @(posedge fw_clk);
        waited++;
      end
    end
    else begin
      repeat (2) @(posedge fw_clk);
    end

    #(fw_period_ns * 0.4);
    fw_rst_n = 1'b0;
    fw_resets++;
    repeat (6) @(posedge fw_clk);
    reg_req <= 1'b0;
    repeat (2) @(posedge fw_clk);
    #(fw_period_ns * 0.3);
    fw_rst_n = 1'b1;
    reg_lock = 1'b0;
  endtask

  task automatic run_reset_fw();
    stripe       y;
    stripe       z;
    int unsigned last;
    bit [31:0]   value;

    write_profile(0, 200, 2);
    write_profile(1, 45, 1);
    write_table(0, TABLE_FULL_A, 5);
    write_table(1, TABLE_FULL_B, 3);

    y = new_stripe("Y", 1000, 1, 3, 4);
    z = new_stripe("Z", 1001, 0, 5, 4);
    open_stripe(1, y);
    open_stripe(0, z);
    for (int d = 0; d < 3; d++)
      last = send_column(y, d);
    wait_units(last, "stripe Y");
    settle();
    command(0, 3);

    measure_blocks = 1'b1;
    for (int d = 0; d < 5; d++)
      last = send_column(z, d);
    close_stripe(1);

    // a read in flight
    wait_started(last - 3, "stream");
    fw_reset_during(1'b0, slot_reg(1, SLOT_STATUS), 0, 1'b0);
    reg_read(ADDR_ID, value);
    if (value !== 32'h5844_5031)
      fail($sformatf("ID read in the first cycle after firmware reset gave %h", value));
    expect_reg(ADDR_IRQ_ENABLE, EV_ALL, "IRQ_ENABLE kept over a firmware reset");
    expect_reg(ADDR_EVENT, EV_CMD_REFUSED, "EVENT kept over a firmware reset", EV_CMD_REFUSED);
    reg_write(ADDR_EVENT, EV_CMD_REFUSED);
    refused_seen++;

    // CLOSE acknowledged and then the reset: it stays executed, once
    wait_started(last, "last unit of Z");
    z.solve_parity();
    pr_expect[0] = z;
    pr_index[0]  = 0;
    fw_reset_during(1'b1, ADDR_COMMAND, 32'(OP_CLOSE), 1'b1);
    reg_read(slot_reg(0, SLOT_STATUS), value);
    if (value[2:0] == STATE_OPEN)
      fail("CLOSE acknowledged before a firmware reset was lost (interface section 6)");

    wait_units(last, "stream");
    measure_blocks = 1'b0;
    finish_close(1);
    finish_close(0);
    check_full_rate("stream across firmware resets");
    wind_down();
  endtask

  // ---------------------------------------------------------------- queues
  task automatic run_queues();
    stripe       wide;
    stripe       single [4];
    stripe       held;
    int unsigned last;
    bit [27:0]   mask;
    bit [39:0]   address = 40'h03_0000_0000;
    int          expected_order [3] = '{0, 1, 3};

    write_profile(0, 141, 1);
    write_table(0, TABLE_MIXED, 28);
    pr_ready_percent = 50;

    // every data column, the last one of weight 4
    wide = new_stripe("N28", 1100, 0, 28, 3);
    open_stripe(0, wide);
    for (int d = 27; d >= 0; d--)
      last = send_column(wide, d);
    for (int s = 1; s < 4; s += 2) begin
      single[s] = new_stripe($sformatf("N1_%0d", s), 1101 + s, 0, 1, 1);
      open_stripe(s, single[s]);
      last = send_column(single[s], 0);
    end
    wait_units(last, "stripe N28 and the single-column stripes");
    settle();
    check_mask_and_written(0, "N28");

    // Slots 3 and 1 wait for the close engine and are served lowest first
    close_stripe(0);
    expect_reg(ADDR_STATUS, 32'h1, "STATUS while a stripe is closed", 32'h3);
    close_stripe(3);
    close_stripe(1);
    finish_close(0);
    finish_close(1);
    finish_close(3);
    if (readout_order.size() != 3 || readout_order[0] != expected_order[0] ||
        readout_order[1] != expected_order[1] || readout_order[2] != expected_order[2])
      fail($sformatf("readouts in slot order %p, expected %p (interface section 4)", readout_order, expected_order));
    pr_ready_percent = 100;

    // Short units held behind a refill fill the update FIFO: a five-beat
    // unit gives two blocks and an end marker, and a one-beat unit one more
    // marker. Fills of four and of three entries alternate so that a full
    // FIFO is reached at each of its four write positions.
    axi_ready_percent = 30;
    for (int i = 0; i < 7; i++) begin
      held = new_stripe($sformatf("H%0d", i), 1110 + i, 0, 4, 1);
      load_from_memory(held, address);
      refill_stripe(2, held, address, '0);
      last = push_unit(2, 0, held.unit_tag(0), 5, 4);
      held.add_unit(0, held.unit_tag(0), 2);
      if (i % 2 == 0) begin
        last = push_unit(2, 1, held.unit_tag(1), 1, 0);
        held.add_unit(1, held.unit_tag(1), 0);
      end
      if (i == 0)
        expect_reg(ADDR_STATUS, 32'h2, "STATUS while a stripe is refilled", 32'h3);
      finish_refill(2);
      wait_units(last, "short units after the refill");
      settle();
      expect_reg(slot_reg(2, SLOT_ERROR), ERR_UNIT_LENGTH, "short units held behind a refill");
      wait_events(ev_slot_error(2), "slot error event of a short unit", 2000);
      reg_write(slot_reg(2, SLOT_ERROR), 32'h7f);
      evict_stripe(2, address);
      finish_evict(2, held, address, mask);
    end
    wind_down();
  endtask

  // ---------------------------------------------------------------- displace
  // At a wait limit of 1 a background request that loses one cycle to a
  // lane takes the next lane read of its bank, so the pending buffer carries
  // updates all through the run.
  task automatic wait_beat(int unsigned unit, int beat, string what);
    longint start = cycle;
    while (units_started < unit || (units_started == unit && host_beat_index < beat)) begin
      if (cycle - start > 40000) begin
        fail($sformatf("%s: beat %0d of unit %0d not reached", what, beat, unit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // The count is read while the unit arrives, and again once it has ended
  task automatic displaced_late_in_unit(int unsigned unit, int beat, string what, output int count);
    int start_count;
    int end_count;
    wait_beat(unit, beat, what);
    read_displaced(start_count);
    wait_units(unit, what);
    read_displaced(end_count);
    count = end_count - start_count;
    note($sformatf("%s: %0d displacements from beat %0d to the end", what, count, beat));
    if (count == 0)
      fail($sformatf("%s: no update displaced from beat %0d to the end of the unit", what, beat));
  endtask

  bit [39:0] displace_address [4] = '{40'h14_0000_0000, 40'h14_0002_0000, 40'h14_0004_0000, 40'h14_0008_0000};

  // Slots 1 and 2 take three columns each at the reset limit. Then, at a
  // wait limit of 1, slots 0 and 3 take a stream while slot 1 is closed and
  // read out and slot 2 is evicted. The count must grow in every unit.
  task automatic stream_under_background(input bit check_rate, input int write_ready, output stripe e1,
                                         output stripe e2, output stripe s0, output stripe s3, output bit [27:0] mask);
    int unsigned first;
    int unsigned last;
    int          count;
    int          samples [$];

    write_profile(0, 37, 1);
    write_profile(1, 90, 2);
    write_table(0, TABLE_FULL_A, 6);
    write_table(1, TABLE_FULL_B, 6);

    // Evenly paced engine requests lock onto the free cycles of the lanes'
    // four-cycle bank pattern and are seldom held. Irregular sinks make them
    // drift against it, and a slow write channel keeps the eviction reads
    // paced by the sink for the whole stream.
    pr_ready_percent  = 60;
    axi_ready_percent = write_ready;
    axi_delay_max     = 8;

    e1 = new_stripe("E1", 1200, 1, 3, 2);
    e2 = new_stripe("E2", 1201, 0, 4, 4);
    open_stripe(1, e1);
    open_stripe(2, e2);
    for (int d = 0; d < 3; d++) begin
      void'(send_column(e1, d));
      last = send_column(e2, 2 - d);
    end
    wait_units(last, "background stripes");
    settle();
    read_displaced(count);
    if (count != 0)
      fail($sformatf("%0d updates displaced with no background traffic", count));

    s0 = new_stripe("S0", 1202, 0, 6, 4);
    s3 = new_stripe("S3", 1203, 1, 2, 4);
    open_stripe(0, s0);
    open_stripe(3, s3);
    settle();
    write_wait_limit(1);

    host_idle_percent = 0;
    measure_blocks    = 1'b1;
    measured_blocks   = 0;
    wr_stall_cycles   = 0;
    for (int d = 0; d < 6; d++) begin
      last = send_column(s0, d);
      if (d == 0)
        first = last;
      if (d < 2)
        last = send_column(s3, 1 - d);
    end
    wait_started(first + 1, "second unit of the stream");
    close_stripe(1);
    evict_stripe(2, displace_address[2]);
    for (int unsigned unit = first + 3; unit <= last; unit++) begin
      wait_started(unit, "stream");
      read_displaced(count);
      samples.push_back(count);
    end
    wait_units(last, "stream end");
    measure_blocks = 1'b0;
    read_displaced(count);
    samples.push_back(count);
    for (int i = 1; i < samples.size(); i++)
      if (samples[i] <= samples[i - 1])
        fail($sformatf("no update displaced during unit %0d of the stream (count %0d then %0d)",
                       first + 2 + i, samples[i - 1], samples[i]));

    if (check_rate) begin
      check_full_rate($sformatf("stream under readout and eviction at wait limit 1, write channel ready %0d%%", write_ready));
      if (wr_stall_cycles != 0)
        fail($sformatf("wr_ready low for %0d cycles of a full-rate stream at wait limit 1 (write channel ready %0d%%); the specification (section 3.4) has ingress never stop for displacement",
                       wr_stall_cycles, write_ready));
    end
    finish_close(1);
    finish_evict(2, e2, displace_address[2], mask);

    read_displaced(count);
    note($sformatf("stream under readout and eviction: %0d displacements", count));
    if (count < 100)
      fail($sformatf("stream under readout and eviction displaced %0d updates, at least 100 expected", count));
  endtask

  // ---------------------------------------------------------------- displace_rate
  task automatic run_displace_rate();
    stripe     e1;
    stripe     e2;
    stripe     s0;
    stripe     s3;
    bit [27:0] mask;
    int        write_ready [4] = '{20, 30, 40, 60};
    int        count;

    // Whether a pending entry waits long enough to hold the next unit of its
    // slot depends on how the engines' requests fall against the lanes, so
    // the stream is repeated with four write channel rates.
    displace_minimum = 400;
    foreach (write_ready[i]) begin
      stream_under_background(1'b1, write_ready[i], e1, e2, s0, s3, mask);
      write_wait_limit(WAIT_LIMIT_RESET);
      close_stripe(0);
      close_stripe(3);
      finish_close(0);
      finish_close(3);
      read_displaced(count);
      displaced_earlier += count;
      reg_write(ADDR_DISPLACED, 32'h0);
    end
    wind_down();
  endtask

  // ---------------------------------------------------------------- displace
  task automatic wait_readout_start(int slot, string what);
    longint start = cycle;
    while (pr_index[slot] == 0) begin
      if (cycle - start > 40000) begin
        fail($sformatf("%s: no parity beat after 40000 cycles", what));
        return;
      end
      @(posedge clk);
    end
  endtask

  // The readout of G3 and the refill of E2 walk the units in the same order,
  // so under a full-rate stream they share a bank pair and leave the refill
  // no free cycle to spare. The retries of the updates displaced at a wait
  // limit of 1 then hold refill requests for 3 cycles or more, and the
  // displacements go on once the limit is raised to 3.
  task automatic refill_at_raised_limit(stripe e2, bit [27:0] e2_mask);
    stripe       h0;
    int unsigned last;
    int          count;
    int          start_count;
    longint      start;

    write_wait_limit(1);
    axi_ready_percent = 100;

    // H0 takes its first unit alone, so that the retry of every later
    // update reads its bank
    h0 = new_stripe("H0", 1207, 0, 6, 4);
    open_stripe(0, h0);
    last = send_column(h0, 0);
    wait_units(last, "first unit of H0");
    for (int d = 1; d < 6; d++)
      last = send_column(h0, d, 2);

    // Only the command is left for the first parity beat, so that the
    // refill starts right behind the readout
    write_cfg(2, e2.profile, e2.n, e2.m);
    reg_write(slot_reg(2, SLOT_MASK), 32'(e2_mask));
    write_spill_address(displace_address[2]);
    read_displaced(start_count);
    close_stripe(3);
    wait_readout_start(3, "readout of G3");

    measure_blocks  = 1'b1;
    measured_blocks = 0;
    wr_stall_cycles = 0;
    gate_open[2]    = 1'b1;
    command(OP_REFILL, 2);
    e2.slot        = 2;
    slot_stripe[2] = e2;

    // limit 1 until the pending buffer has taken four updates
    start = cycle;
    do
      read_displaced(count);
    while (count < start_count + 4 && cycle - start < 2000);
    if (count < start_count + 4)
      fail($sformatf("%0d updates displaced at wait limit 1 under the readout of G3 and the refill of E2, at least 4 expected",
                     count - start_count));

    // raised limit
    write_wait_limit(3);
    read_displaced(start_count);
    finish_refill(2);
    read_displaced(count);
    note($sformatf("refill of E2 at wait limit %0d after limit 1: %0d displacements", wait_limit, count - start_count));
    if (count == start_count)
      fail($sformatf("DISPLACE_COUNT stayed at %0d for the rest of the refill of E2 after the wait limit went from 1 to %0d, with the refill behind the readout of G3 and the pending buffer retrying; a request that has waited WAIT_LIMIT cycles takes a lane read's cycle while a pending entry is free (specification section 3.4, interface sections 3.8 and 6)",
                     count, wait_limit));

    wait_units(last, "H0");
    measure_blocks = 1'b0;
    check_full_rate("H0 under the readout of G3 and the refill of E2, wait limit 1 then 3");
    if (wr_stall_cycles != 0)
      fail($sformatf("wr_ready low for %0d cycles of a full-rate stream while the wait limit went from 1 to 3; the specification (section 3.4) has ingress never stop for displacement",
                     wr_stall_cycles));

    // all three stripes against the model
    settle();
    check_mask_and_written(0, "H0");
    close_stripe(0);
    close_stripe(2);
    finish_close(3);
    finish_close(0);
    finish_close(2);
  endtask

  task automatic run_displace();
    stripe       e1;
    stripe       e2;
    stripe       s0;
    stripe       s3;
    stripe       b1;
    stripe       g3;
    int unsigned first;
    int unsigned last;
    int          count;
    int          start_count;
    bit [27:0]   mask;
    bit [27:0]   e2_mask;
    bit [31:0]   limit_writes [8] = '{32'h0, 32'h1, 32'h11, 32'hffff_ffe7, 32'h1f, 32'h20, 32'h10, 32'h2};

    // registers
    expect_reg(ADDR_WAIT_LIMIT, 32'(WAIT_LIMIT_RESET), "WAIT_LIMIT after reset");
    expect_reg(ADDR_DISPLACED, 32'(displace_count_after(0, 0)), "DISPLACE_COUNT after reset");
    foreach (limit_writes[i])
      write_wait_limit(limit_writes[i]);
    expect_reg(ADDR_WAIT_LIMIT, 32'(wait_limit), "WAIT_LIMIT read twice");
    reg_write(ADDR_DISPLACED, 32'hffff_ffff);
    expect_reg(ADDR_DISPLACED, 0, "DISPLACE_COUNT after a write with no displacement");
    write_wait_limit(WAIT_LIMIT_RESET);

    displace_minimum = 200;
    stream_under_background(1'b0, 25, e1, e2, s0, s3, e2_mask);

    // The host pauses now and then from here on, so that the lanes' bank
    // pattern also moves against the engines
    host_idle_percent = 10;

    // clear on write, after a count that is not zero
    read_displaced(count);
    displaced_earlier += count;
    reg_write(ADDR_DISPLACED, 32'h0001_0000);
    expect_reg(ADDR_DISPLACED, 32'(displace_count_after(0, 0)), "DISPLACE_COUNT cleared by a write");

    // First unit of a second stripe in slot 1, under the close of S0 and the
    // eviction of S3. Updates displaced in its second half may be retried
    // after the written bits are set, yet must still start from zero. The
    // next unit is held back so that the window ends with the unit.
    b1 = new_stripe("B1", 1204, 0, 2, 4);
    open_stripe(1, b1);
    close_stripe(0);
    evict_stripe(3, displace_address[3]);
    first = send_column(b1, 0);
    last  = send_column(b1, 1, 1);
    displaced_late_in_unit(first, 128, "first unit of B1 in a reused slot", count);
    finish_close(0);
    finish_evict(3, s3, displace_address[3], mask);

    // CLOSE while the last unit of B1 arrives under the refill of E2, then
    // EVICT while the last unit of E2 arrives under the close of B1.
    // Updates displaced in the second half of the unit may still be pending
    // when it ends, and each pass must wait for them.
    axi_ready_percent = 60;
    refill_stripe(2, e2, displace_address[2], e2_mask);
    gate_open[1] = 1'b1;
    wait_beat(last, 32, "last unit of B1");
    close_stripe(1);
    displaced_late_in_unit(last, 128, "last unit of B1 under the refill of E2", count);
    finish_refill(2);

    axi_ready_percent = 25;
    last = send_column(e2, 3);
    wait_beat(last, 32, "last unit of E2");
    evict_stripe(2, displace_address[2]);
    displaced_late_in_unit(last, 128, "last unit of E2 under the close of B1", count);

    // Back at the reset limit, a stream under the same eviction and close
    // displaces nothing
    host_idle_percent = 0;
    write_wait_limit(WAIT_LIMIT_RESET);
    read_displaced(start_count);
    g3 = new_stripe("G3", 1206, 0, 2, 4);
    open_stripe(3, g3);
    void'(send_column(g3, 0));
    last = send_column(g3, 1);
    wait_units(last, "G3");
    settle();
    read_displaced(count);
    if (count != start_count)
      fail($sformatf("%0d updates displaced after the limit went back to %0d", count - start_count, WAIT_LIMIT_RESET));
    finish_evict(2, e2, displace_address[2], mask);
    finish_close(1);
    refill_at_raised_limit(e2, mask);
    wind_down();

    // A core reset restores the limit and clears the count
    read_displaced(count);
    displaced_earlier += count;
    write_wait_limit(5);
    core_reset(8);
    repeat (8) @(posedge clk);
    expect_reg(ADDR_WAIT_LIMIT, 32'(wait_limit), "WAIT_LIMIT after core reset");
    expect_reg(ADDR_DISPLACED, 0, "DISPLACE_COUNT after core reset");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  realtime watchdog_ns = 200000.0;
  bit      started_up  = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0; i < 256; i++)
      gate_open[i] = (i == 0);

    if (self_test() != 0)
      fail("reference model self-test: the H check missed a fault or rejected a good codeword");

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
        finish_bench();
      end
    join_none

    start_up();
    started_up = 1'b1;
    if (!(test_name inside {"workload", "mixed", "evict_bg", "backpressure", "spill_errors", "errors", "mask_roundtrip", "reset_core", "queues", "refill_bg", "displace", "displace_rate"}))
      fail($sformatf("unknown test %s", test_name));
  end

  // One process for each test, so that each inlines only its own tasks and
  // the simulator's C++ stays small enough to compile in minutes.
  initial begin
    wait (started_up);
    if (test_name == "workload") begin
      run_workload();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "mixed") begin
      run_mixed();
      run_two_stripes();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "evict_bg") begin
      run_evict_bg();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "refill_bg") begin
      run_refill_bg();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "backpressure") begin
      run_backpressure();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "spill_errors") begin
      run_spill_errors();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "errors") begin
      run_errors();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "mask_roundtrip") begin
      run_mask_roundtrip();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_reset_fw();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "queues") begin
      run_queues();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "displace") begin
      run_displace();
      report_displacements();
      finish_bench();
    end
  end

  initial begin
    wait (started_up);
    if (test_name == "displace_rate") begin
      run_displace_rate();
      report_displacements();
      finish_bench();
    end
  end

endmodule
