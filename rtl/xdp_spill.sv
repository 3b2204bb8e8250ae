// ============================================================================
// xdp_spill.sv
// Evict and refill engine with AXI4 master
// ============================================================================

module xdp_spill (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
  input  logic          scan_en,

  input  logic          start,
  input  logic          refill,
  input  logic [1:0]    slot,
  input  logic [2:0]    m,
  input  logic [3:0]    written,
  input  logic [39:12]  addr,
  output logic          done,
  output logic          error,

  // evict port into the parity store, reads only
  output logic          ev_req,
  output logic [2:0]    ev_bank,
  output logic [7:0]    ev_row,
  input  logic          ev_gnt,
  input  logic          ev_rvalid,
  input  logic [255:0]  ev_rdata,

  // refill port into the parity store, writes only
  output logic          rf_req,
  output logic [2:0]    rf_bank,
  output logic [7:0]    rf_row,
  output logic [255:0]  rf_wdata,
  input  logic          rf_gnt,

  // AXI4 master
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast
);

  // ==========================================================================
  // Job
  // ==========================================================================

  // Block indices run over the job: bits 9:7 are the unit and bits 6:0 the
  // block, so the end of the job is {m, 7'd0}. A burst is index bits 9:4.
  logic        active;
  logic        job_refill;
  logic [1:0]  job_slot;
  logic [2:0]  job_m;
  logic [3:0]  job_list;
  logic [9:0]  job_end;
  logic [5:0]  job_bursts;
  logic        evicting;
  logic        refilling;

  always_ff @(posedge clk) begin
    if (start) begin
      job_refill <= refill;
      job_slot   <= slot;
      job_m      <= m;
      job_list   <= written & ((4'd1 << m) - 4'd1);
    end
  end

  assign job_end    = {job_m, 7'd0};
  assign job_bursts = {job_m, 3'd0};
  assign evicting   = active && !job_refill;
  assign refilling  = active && job_refill;

  // first block of the lowest written unit from unit on, or the end
  function automatic logic [9:0] unit_start(input logic [3:0] list, input logic [2:0] unit, input logic [2:0] count);
    logic [2:0] found;
    found = count;
    for (int u = 3; u >= 0; u--) begin
      if (list[u] && (3'(u) >= unit))
        found = 3'(u);
    end
    unit_start = {found, 7'd0};
  endfunction

  function automatic logic [9:0] next_written_block(input logic [9:0] index, input logic [3:0] list, input logic [2:0] count);
    if (index[6:0] != 7'd127)
      next_written_block = index + 10'd1;
    else
      next_written_block = unit_start(list, index[9:7] + 3'd1, count);
  endfunction

  // ==========================================================================
  // Evict: bank reads into the evict buffer
  // ==========================================================================

  // Only units with their written bit set are read from the banks. The
  // others are sent as zeros and take no buffer row.
  logic [9:0]  ev_issue_index;
  logic [9:0]  ev_fill_index;
  logic [9:0]  ev_read_index;
  logic [9:0]  ev_buffer_used;
  logic        ev_issue_allowed;
  logic        ev_issue;

  assign ev_buffer_used   = ev_issue_index - ev_read_index;
  assign ev_issue_allowed = evicting && (ev_issue_index != job_end) && (ev_buffer_used < 10'd128);
  assign ev_issue         = ev_issue_allowed && (!ev_req || ev_gnt);

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_req  <= 1'b0;
      ev_bank <= '0;
      ev_row  <= '0;
    end
    else if (ev_issue) begin
      ev_req  <= 1'b1;
      ev_bank <= {ev_issue_index[8:7], ev_issue_index[0]};
      ev_row  <= {job_slot, ev_issue_index[6:1]};
    end
    else if (ev_gnt) begin
      ev_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Evict: buffer
  // ==========================================================================

  // Every macro input is driven by a register. Returning data is registered
  // and written one cycle after ev_rvalid, and a buffer read is decided one
  // cycle ahead of its access. Writes win a macro and a read that meets one
  // waits a cycle.
  logic          ev_return_clk;
  logic [255:0]  ev_return_data;
  logic [1:0]    ev_return_write;
  logic          ev_read_zero;
  logic          ev_read_present;
  logic          ev_read_conflict;
  logic          ev_read;
  logic [1:0]    ev_landing_used;
  logic          ev_landing_free;
  logic          ev_pop;
  logic [1:0]    ev_macro_ce;
  logic [1:0]    ev_macro_we;
  logic [5:0]    ev_macro_row [2];
  logic [255:0]  ev_macro_rdata [2];
  logic          ev_access;
  logic          ev_access_zero;
  logic          ev_access_last;
  logic          ev_access_macro;
  logic          ev_arrive;
  logic          ev_arrive_zero;
  logic          ev_arrive_last;
  logic          ev_arrive_macro;
  logic [255:0]  ev_arrive_data;
  logic [5:0]    aw_index;

  xdp_clock_gate u_gate_ev_return (
    .clk         (clk),
    .enable      (ev_rvalid),
    .test_enable (scan_en),
    .gated_clk   (ev_return_clk)
  );

  always_ff @(posedge ev_return_clk) begin
    ev_return_data <= ev_rdata;
  end

  // Units whose written bit is clear are sent as zeros and take no buffer
  // row, but their blocks still pass the read pipeline in order. The write
  // data of a burst follows its address, and a read is made only while the
  // landing queue has room for it on arrival.
  assign ev_read_zero     = !job_list[ev_read_index[8:7]];
  assign ev_read_present  = ev_read_zero || (ev_read_index < ev_fill_index);
  assign ev_read_conflict = !ev_read_zero && ev_rvalid && (ev_fill_index[0] == ev_read_index[0]);
  assign ev_landing_free  = (ev_landing_used != 2'd2) || ev_pop;
  assign ev_read          = evicting && (ev_read_index != job_end) && ev_read_present && !ev_read_conflict
                          && (aw_index > ev_read_index[9:4]) && ev_landing_free;

  always_comb begin
    for (int j = 0; j < 2; j++)
      ev_return_write[j] = ev_rvalid && (ev_fill_index[0] == 1'(j));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_macro_ce <= '0;
      ev_macro_we <= '0;
    end
    else begin
      for (int j = 0; j < 2; j++) begin
        ev_macro_ce[j] <= ev_return_write[j] || (ev_read && !ev_read_zero && (ev_read_index[0] == 1'(j)));
        ev_macro_we[j] <= ev_return_write[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++)
      ev_macro_row[j] <= ev_return_write[j] ? ev_fill_index[6:1] : ev_read_index[6:1];
  end

  for (genvar j = 0; j < 2; j++) begin : g_evict_buffer
    xdp_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (ev_macro_ce[j]),
      .we    (ev_macro_we[j]),
      .addr  (ev_macro_row[j]),
      .wdata (ev_return_data),
      .rdata (ev_macro_rdata[j])
    );
  end

  assign ev_arrive_data = ev_arrive_zero ? '0 : ev_macro_rdata[ev_arrive_macro];

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_issue_index  <= '0;
      ev_fill_index   <= '0;
      ev_read_index   <= '0;
      ev_landing_used <= '0;
      ev_access       <= 1'b0;
      ev_access_zero  <= 1'b0;
      ev_access_last  <= 1'b0;
      ev_access_macro <= 1'b0;
      ev_arrive       <= 1'b0;
      ev_arrive_zero  <= 1'b0;
      ev_arrive_last  <= 1'b0;
      ev_arrive_macro <= 1'b0;
    end
    else begin
      if (start) begin
        ev_issue_index <= unit_start(written & ((4'd1 << m) - 4'd1), 3'd0, m);
        ev_fill_index  <= unit_start(written & ((4'd1 << m) - 4'd1), 3'd0, m);
        ev_read_index  <= '0;
      end
      else begin
        if (ev_issue)
          ev_issue_index <= next_written_block(ev_issue_index, job_list, job_m);
        if (ev_rvalid)
          ev_fill_index <= next_written_block(ev_fill_index, job_list, job_m);
        if (ev_read)
          ev_read_index <= ev_read_index + 10'd1;
      end
      ev_landing_used <= ev_landing_used + 2'(ev_read) - 2'(ev_pop);
      ev_access       <= ev_read;
      ev_access_zero  <= ev_read_zero;
      ev_access_last  <= (ev_read_index[3:0] == 4'd15);
      ev_access_macro <= ev_read_index[0];
      ev_arrive       <= ev_access;
      ev_arrive_zero  <= ev_access_zero;
      ev_arrive_last  <= ev_access_last;
      ev_arrive_macro <= ev_access_macro;
    end
  end

  // ==========================================================================
  // Evict: landing queue and write channel
  // ==========================================================================

  // Two beats wait in the queue. axi_wready reaches only the valid flags and
  // two clock gates, and the queue is emptied into axi_wdata or the skid
  // register on registered state alone.
  logic          ev_queue_head;
  logic          ev_queue_tail;
  logic [1:0]    ev_queue_count;
  logic [1:0]    ev_queue_clk;
  logic          w_beat_valid;
  logic [255:0]  w_beat_data;
  logic          w_beat_last;
  logic          w_skid_valid;
  logic          w_take;
  logic          w_open;
  logic [255:0]  w_skid_data;
  logic          w_skid_last;
  logic          w_skid_clk;
  logic          w_out_clk;

  for (genvar j = 0; j < 2; j++) begin : g_evict_queue
    logic [255:0] data;
    logic         last;

    xdp_clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (ev_arrive && (ev_queue_tail == 1'(j))),
      .test_enable (scan_en),
      .gated_clk   (ev_queue_clk[j])
    );

    always_ff @(posedge ev_queue_clk[j]) begin
      data <= ev_arrive_data;
      last <= ev_arrive_last;
    end
  end

  assign w_beat_valid = (ev_queue_count != 2'd0);
  assign w_beat_data  = ev_queue_head ? g_evict_queue[1].data : g_evict_queue[0].data;
  assign w_beat_last  = ev_queue_head ? g_evict_queue[1].last : g_evict_queue[0].last;
  assign w_take       = w_beat_valid && !w_skid_valid;
  assign w_open       = !axi_wvalid || axi_wready;
  assign ev_pop       = w_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_queue_head  <= 1'b0;
      ev_queue_tail  <= 1'b0;
      ev_queue_count <= '0;
    end
    else begin
      ev_queue_count <= ev_queue_count + 2'(ev_arrive) - 2'(ev_pop);
      if (ev_arrive)
        ev_queue_tail <= !ev_queue_tail;
      if (ev_pop)
        ev_queue_head <= !ev_queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      axi_wvalid <= 1'b0;
    else if (w_open)
      axi_wvalid <= w_skid_valid || w_take;
  end

  always_ff @(posedge clk) begin
    if (reset)
      w_skid_valid <= 1'b0;
    else if (w_open)
      w_skid_valid <= 1'b0;
    else if (w_take)
      w_skid_valid <= 1'b1;
  end

  xdp_clock_gate u_gate_w_out (
    .clk         (clk),
    .enable      (reset || (w_open && (w_skid_valid || w_take))),
    .test_enable (scan_en),
    .gated_clk   (w_out_clk)
  );

  always_ff @(posedge w_out_clk) begin
    if (reset)
      axi_wlast <= 1'b0;
    else
      axi_wlast <= w_skid_valid ? w_skid_last : w_beat_last;
  end

  always_ff @(posedge w_out_clk) begin
    axi_wdata <= w_skid_valid ? w_skid_data : w_beat_data;
  end

  xdp_clock_gate u_gate_w_skid (
    .clk         (clk),
    .enable      (!w_open && w_take),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    w_skid_data <= w_beat_data;
    w_skid_last <= w_beat_last;
  end

  // ==========================================================================
  // Evict: address and response channels
  // ==========================================================================

  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic [5:0]  b_count;
  logic [5:0]  aw_outstanding;

  assign axi_awlen      = 8'd15;
  assign aw_outstanding = aw_index - b_count;

  // awvalid drops for a cycle after each handshake, so the outstanding count
  // is always taken from registers.
  always_ff @(posedge clk) begin
    if (port_reset)
      axi_awvalid <= 1'b0;
    else if (axi_awvalid)
      axi_awvalid <= !axi_awready;
    else
      axi_awvalid <= evicting && (aw_index != job_bursts) && (aw_outstanding < 6'd4);
  end

  always_ff @(posedge clk) begin
    if (reset)
      aw_index <= '0;
    else if (start)
      aw_index <= '0;
    else if (axi_awvalid && axi_awready)
      aw_index <= aw_index + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (start)
      axi_awaddr <= {addr, 12'd0};
    else if (axi_awvalid && axi_awready)
      axi_awaddr[39:9] <= axi_awaddr[39:9] + 31'd1;
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      axi_bready <= 1'b0;
    else
      axi_bready <= evicting && !done;
  end

  // responses are registered before they are counted
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid_q <= 1'b0;
      b_resp_q  <= '0;
    end
    else begin
      b_valid_q <= axi_bvalid && axi_bready;
      b_resp_q  <= axi_bresp;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      b_count <= '0;
    else if (start)
      b_count <= '0;
    else if (b_valid_q)
      b_count <= b_count + 6'd1;
  end

  // ==========================================================================
  // Refill: address channel
  // ==========================================================================

  logic [5:0]  ar_index;
  logic [5:0]  r_bursts;
  logic [9:0]  rf_read_index;
  logic [9:0]  ar_room;
  logic        ar_allowed;

  assign axi_arlen  = 8'd15;
  assign ar_room    = {ar_index, 4'd0} - rf_read_index;
  assign ar_allowed = refilling && !error && (ar_index != job_bursts) && ((ar_index - r_bursts) < 6'd4) && (ar_room <= 10'd112);

  always_ff @(posedge clk) begin
    if (port_reset)
      axi_arvalid <= 1'b0;
    else if (axi_arvalid)
      axi_arvalid <= !axi_arready;
    else
      axi_arvalid <= ar_allowed;
  end

  always_ff @(posedge clk) begin
    if (reset)
      ar_index <= '0;
    else if (start)
      ar_index <= '0;
    else if (axi_arvalid && axi_arready)
      ar_index <= ar_index + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (start)
      axi_araddr <= {addr, 12'd0};
    else if (axi_arvalid && axi_arready)
      axi_araddr[39:9] <= axi_araddr[39:9] + 31'd1;
  end

  // ==========================================================================
  // Refill: read channel into the refill buffer
  // ==========================================================================

  // Read bursts are issued only for free buffer rows, so rready stays high
  // for the whole refill and the read data is registered before use.
  logic          r_valid_q;
  logic [255:0]  r_data_q;
  logic [1:0]    r_resp_q;
  logic          r_last_q;
  logic [9:0]    r_fill_index;
  logic          r_data_clk;

  always_ff @(posedge clk) begin
    if (port_reset)
      axi_rready <= 1'b0;
    else
      axi_rready <= refilling && !done;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid_q <= 1'b0;
      r_resp_q  <= '0;
      r_last_q  <= 1'b0;
    end
    else begin
      r_valid_q <= axi_rvalid && axi_rready;
      r_resp_q  <= axi_rresp;
      r_last_q  <= axi_rlast;
    end
  end

  xdp_clock_gate u_gate_r_data (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (scan_en),
    .gated_clk   (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_data_q <= axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_fill_index <= '0;
      r_bursts     <= '0;
    end
    else if (start) begin
      r_fill_index <= '0;
      r_bursts     <= '0;
    end
    else if (r_valid_q) begin
      r_fill_index <= r_fill_index + 10'd1;
      if (r_last_q)
        r_bursts <= r_bursts + 6'd1;
    end
  end

  // ==========================================================================
  // Refill: buffer
  // ==========================================================================

  // Every macro input is driven by a register. A beat is written one cycle
  // after r_valid_q from its own copy of the data, and a buffer read is
  // decided one cycle ahead of its access. Writes win a macro and a read
  // that meets one waits a cycle.
  logic          rf_write_clk;
  logic [255:0]  rf_write_data;
  logic [1:0]    rf_fill_write;
  logic          rf_read_conflict;
  logic          rf_read;
  logic [1:0]    rf_used;
  logic          rf_room;
  logic [1:0]    rf_macro_ce;
  logic [1:0]    rf_macro_we;
  logic [5:0]    rf_macro_row [2];
  logic [255:0]  rf_macro_rdata [2];
  logic          rf_access;
  logic [8:0]    rf_access_index;
  logic          rf_arrive;
  logic [8:0]    rf_arrive_index;
  logic [255:0]  rf_arrive_data;

  xdp_clock_gate u_gate_rf_write (
    .clk         (clk),
    .enable      (r_valid_q),
    .test_enable (scan_en),
    .gated_clk   (rf_write_clk)
  );

  always_ff @(posedge rf_write_clk) begin
    rf_write_data <= r_data_q;
  end

  // rf_used counts the blocks read from the buffer and not yet granted on
  // the bank port. Two fit in the landing queue, and a grant in this cycle
  // frees one, which keeps the port at one request every two cycles.
  assign rf_room          = (rf_used != 2'd2) || rf_gnt;
  assign rf_read_conflict = r_valid_q && (r_fill_index[0] == rf_read_index[0]);
  assign rf_read          = refilling && (rf_read_index != r_fill_index) && !rf_read_conflict && rf_room;

  always_comb begin
    for (int j = 0; j < 2; j++)
      rf_fill_write[j] = r_valid_q && (r_fill_index[0] == 1'(j));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rf_macro_ce <= '0;
      rf_macro_we <= '0;
    end
    else begin
      for (int j = 0; j < 2; j++) begin
        rf_macro_ce[j] <= rf_fill_write[j] || (rf_read && (rf_read_index[0] == 1'(j)));
        rf_macro_we[j] <= rf_fill_write[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++)
      rf_macro_row[j] <= rf_fill_write[j] ? r_fill_index[6:1] : rf_read_index[6:1];
  end

  for (genvar j = 0; j < 2; j++) begin : g_refill_buffer
    xdp_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (rf_macro_ce[j]),
      .we    (rf_macro_we[j]),
      .addr  (rf_macro_row[j]),
      .wdata (rf_write_data),
      .rdata (rf_macro_rdata[j])
    );
  end

  assign rf_arrive_data = rf_macro_rdata[rf_arrive_index[0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      rf_read_index   <= '0;
      rf_used         <= '0;
      rf_access       <= 1'b0;
      rf_access_index <= '0;
      rf_arrive       <= 1'b0;
      rf_arrive_index <= '0;
    end
    else begin
      if (start)
        rf_read_index <= '0;
      else if (rf_read)
        rf_read_index <= rf_read_index + 10'd1;
      rf_used         <= rf_used + 2'(rf_read) - 2'(rf_gnt);
      rf_access       <= rf_read;
      rf_access_index <= rf_read_index[8:0];
      rf_arrive       <= rf_access;
      rf_arrive_index <= rf_access_index;
    end
  end

  // ==========================================================================
  // Refill: landing queue and bank port
  // ==========================================================================

  // The request is taken from the head of the queue, so rf_gnt only moves
  // the head and the counts, and the queue registers are loaded on arrival.
  logic          rf_queue_head;
  logic          rf_queue_tail;
  logic [1:0]    rf_queue_count;
  logic [1:0]    rf_queue_next;
  logic [1:0]    rf_queue_clk;
  logic [8:0]    rf_head_index;
  logic [8:0]    rf_other;

  for (genvar j = 0; j < 2; j++) begin : g_refill_queue
    logic [255:0] data;
    logic [8:0]   index;

    xdp_clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (rf_arrive && (rf_queue_tail == 1'(j))),
      .test_enable (scan_en),
      .gated_clk   (rf_queue_clk[j])
    );

    always_ff @(posedge rf_queue_clk[j]) begin
      data  <= rf_arrive_data;
      index <= rf_arrive_index;
    end
  end

  assign rf_queue_next = rf_queue_count + 2'(rf_arrive) - 2'(rf_gnt);
  assign rf_other      = rf_queue_head ? g_refill_queue[0].index : g_refill_queue[1].index;
  assign rf_bank       = {rf_head_index[8:7], rf_head_index[0]};
  assign rf_row        = {job_slot, rf_head_index[6:1]};
  assign rf_wdata      = rf_queue_head ? g_refill_queue[1].data : g_refill_queue[0].data;

  // The head index is kept in its own register, so the bank and row seen by
  // the store's arbiter come straight from flops.
  always_ff @(posedge clk) begin
    if (rf_arrive && ((rf_queue_count == 2'd0) || (rf_gnt && (rf_queue_count == 2'd1))))
      rf_head_index <= rf_arrive_index;
    else if (rf_gnt)
      rf_head_index <= rf_other;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rf_queue_head  <= 1'b0;
      rf_queue_tail  <= 1'b0;
      rf_queue_count <= '0;
      rf_req         <= 1'b0;
    end
    else begin
      rf_queue_count <= rf_queue_next;
      rf_req         <= (rf_queue_next != 2'd0);
      if (rf_arrive)
        rf_queue_tail <= !rf_queue_tail;
      if (rf_gnt)
        rf_queue_head <= !rf_queue_head;
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  // A refill that sees an error issues no more bursts but still takes the
  // data of those already issued, as the AXI4 protocol requires.
  logic evict_end;
  logic refill_end;

  assign evict_end  = evicting && (b_count == job_bursts);
  assign refill_end = refilling && !axi_arvalid && ((ar_index == job_bursts) || error) && (r_bursts == ar_index)
                    && !r_valid_q && (rf_read_index == r_fill_index) && (rf_used == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done   <= 1'b0;
      error  <= 1'b0;
    end
    else if (start) begin
      active <= 1'b1;
      done   <= 1'b0;
      error  <= 1'b0;
    end
    else begin
      done <= !done && (evict_end || refill_end);
      if (done)
        active <= 1'b0;
      if ((b_valid_q && (b_resp_q != 2'd0)) || (r_valid_q && (r_resp_q != 2'd0)))
        error <= 1'b1;
    end
  end

endmodule
