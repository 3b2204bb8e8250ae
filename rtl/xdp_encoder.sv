// ============================================================================
// xdp_encoder.sv
// Cross-die parity encoder, top level
// ============================================================================

module xdp_encoder #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          fw_clk,
  input  logic          fw_rst_n,

  // write stream in
  input  logic          wr_valid,
  output logic          wr_ready,
  input  logic [127:0]  wr_data,
  input  logic          wr_last,
  input  logic [1:0]    wr_slot,
  input  logic [4:0]    wr_column,

  // pass-through out
  output logic          pt_valid,
  input  logic          pt_ready,
  output logic [127:0]  pt_data,
  output logic          pt_last,
  output logic [1:0]    pt_slot,
  output logic [4:0]    pt_column,

  // parity out
  output logic          pr_valid,
  input  logic          pr_ready,
  output logic [127:0]  pr_data,
  output logic          pr_last,
  output logic [1:0]    pr_slot,
  output logic [1:0]    pr_unit,

  // AXI4 master, write address and data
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

  // AXI4 master, read address and data
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // register port
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic          reg_irq,

  // scan
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic                port_reset;
  logic                reset;
  logic                fw_port_reset;
  logic                fw_reset;

  xdp_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .port_reset (port_reset),
    .reset      (reset)
  );

  xdp_reset_sync u_fw_reset (
    .clk        (fw_clk),
    .rst_n      (fw_rst_n),
    .scan_mode  (scan_mode),
    .port_reset (fw_port_reset),
    .reset      (fw_reset)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // ==========================================================================
  // Register port and slot contexts
  // ==========================================================================

  logic                core_req;
  logic                core_we;
  logic [11:0]         core_addr;
  logic [31:0]         core_wdata;
  logic                core_done;
  logic [31:0]         core_rdata;
  logic                core_irq;

  xdp_reg_cdc u_reg_cdc (
    .fw_clk        (fw_clk),
    .fw_reset      (fw_reset),
    .fw_port_reset (fw_port_reset),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .clk           (clk),
    .core_reset    (reset),
    .core_req      (core_req),
    .core_we       (core_we),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .core_irq      (core_irq)
  );

  logic [3:0]          slot_accept;
  logic [3:0]          slot_refilling;
  logic [3:0]          slot_profile;
  logic [3:0][4:0]     slot_n;
  logic [3:0][2:0]     slot_m;
  logic [3:0][27:0]    slot_mask;
  logic [3:0][3:0]     slot_written;
  logic [1:0][7:0]     profile_b;
  logic [1:0][1:0]     profile_x;
  logic [4:0]          bg_wait_limit;
  logic [1:0]          displaced;

  logic                unit_start;
  logic [1:0]          unit_slot;
  logic [4:0]          unit_column;
  logic [1:0]          unit_outcome;
  logic                unit_length_error;
  logic [1:0]          unit_length_slot;

  logic                table_parity_error;
  logic [1:0]          table_parity_slot;
  logic                written_set;
  logic [1:0]          written_slot;
  logic [3:0]          written_units;
  logic [3:0]          slot_quiet;

  logic                table_req;
  logic                table_we;
  logic                table_profile;
  logic [4:0]          table_column;
  logic [45:0]         table_wdata;
  logic                table_done;
  logic [45:0]         table_rdata;

  logic                close_start;
  logic [1:0]          close_slot;
  logic [2:0]          close_m;
  logic [7:0]          close_b;
  logic [1:0]          close_x;
  logic [3:0]          close_written;
  logic                close_done;

  logic                readout_start;
  logic [1:0]          readout_slot;
  logic [2:0]          readout_m;
  logic                readout_done;

  logic                spill_start;
  logic                spill_refill;
  logic [1:0]          spill_slot;
  logic [2:0]          spill_m;
  logic [3:0]          spill_written;
  logic [39:12]        spill_addr;
  logic                spill_done;
  logic                spill_error;

  xdp_regs u_regs (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .req                (core_req),
    .we                 (core_we),
    .addr               (core_addr),
    .wdata              (core_wdata),
    .done               (core_done),
    .rdata              (core_rdata),
    .irq                (core_irq),
    .slot_accept        (slot_accept),
    .slot_refilling     (slot_refilling),
    .slot_profile       (slot_profile),
    .slot_n             (slot_n),
    .slot_m             (slot_m),
    .slot_mask          (slot_mask),
    .slot_written       (slot_written),
    .profile_b          (profile_b),
    .profile_x          (profile_x),
    .bg_wait_limit      (bg_wait_limit),
    .displaced          (displaced),
    .unit_start         (unit_start),
    .unit_slot          (unit_slot),
    .unit_column        (unit_column),
    .unit_outcome       (unit_outcome),
    .unit_length_error  (unit_length_error),
    .unit_length_slot   (unit_length_slot),
    .table_parity_error (table_parity_error),
    .table_parity_slot  (table_parity_slot),
    .written_set        (written_set),
    .written_slot       (written_slot),
    .written_units      (written_units),
    .slot_quiet         (slot_quiet),
    .table_req          (table_req),
    .table_we           (table_we),
    .table_profile      (table_profile),
    .table_column       (table_column),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .close_start        (close_start),
    .close_slot         (close_slot),
    .close_m            (close_m),
    .close_b            (close_b),
    .close_x            (close_x),
    .close_written      (close_written),
    .close_done         (close_done),
    .readout_start      (readout_start),
    .readout_slot       (readout_slot),
    .readout_m          (readout_m),
    .readout_done       (readout_done),
    .spill_start        (spill_start),
    .spill_refill       (spill_refill),
    .spill_slot         (spill_slot),
    .spill_m            (spill_m),
    .spill_written      (spill_written),
    .spill_addr         (spill_addr),
    .spill_done         (spill_done),
    .spill_error        (spill_error)
  );

  // ==========================================================================
  // Ingress and dispatch
  // ==========================================================================

  logic                first_valid;
  logic [1:0]          first_slot;
  logic [4:0]          first_column;
  logic                first_tag;
  logic                fifo_empty;

  logic                head_valid;
  logic                head_update;
  logic                head_last;
  logic                head_tag;
  logic [1:0]          head_slot;
  logic [4:0]          head_column;
  logic [6:0]          head_block;
  logic [255:0]        head_data;
  logic                head_pop;

  xdp_ingress u_ingress (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_data           (wr_data),
    .wr_last           (wr_last),
    .wr_slot           (wr_slot),
    .wr_column         (wr_column),
    .pt_valid          (pt_valid),
    .pt_ready          (pt_ready),
    .pt_data           (pt_data),
    .pt_last           (pt_last),
    .pt_slot           (pt_slot),
    .pt_column         (pt_column),
    .slot_accept       (slot_accept),
    .slot_n            (slot_n),
    .slot_mask         (slot_mask),
    .unit_start        (unit_start),
    .unit_slot         (unit_slot),
    .unit_column       (unit_column),
    .unit_outcome      (unit_outcome),
    .unit_length_error (unit_length_error),
    .unit_length_slot  (unit_length_slot),
    .first_valid       (first_valid),
    .first_slot        (first_slot),
    .first_column      (first_column),
    .first_tag         (first_tag),
    .fifo_empty        (fifo_empty),
    .head_valid        (head_valid),
    .head_update       (head_update),
    .head_last         (head_last),
    .head_tag          (head_tag),
    .head_slot         (head_slot),
    .head_column       (head_column),
    .head_block        (head_block),
    .head_data         (head_data),
    .head_pop          (head_pop)
  );

  logic                issue;
  logic [3:0]          issue_written;
  logic [3:0]          word_active;
  logic [3:0][7:0]     word_shift;

  logic [3:0]          pending_valid;
  logic [3:0][2:0]     pending_bank;
  logic [3:0][7:0]     pending_row;
  logic                pending_done;
  logic [1:0]          pending_done_slot;

  logic [1:0]          lane_done;
  logic [1:0][1:0]     lane_done_slot;

  xdp_dispatch u_dispatch (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_update        (head_update),
    .head_last          (head_last),
    .head_tag           (head_tag),
    .head_slot          (head_slot),
    .head_column        (head_column),
    .head_block         (head_block),
    .head_pop           (head_pop),
    .first_valid        (first_valid),
    .first_slot         (first_slot),
    .first_column       (first_column),
    .first_tag          (first_tag),
    .fifo_empty         (fifo_empty),
    .slot_refilling     (slot_refilling),
    .slot_profile       (slot_profile),
    .slot_m             (slot_m),
    .slot_written       (slot_written),
    .table_parity_error (table_parity_error),
    .table_parity_slot  (table_parity_slot),
    .written_set        (written_set),
    .written_slot       (written_slot),
    .written_units      (written_units),
    .slot_quiet         (slot_quiet),
    .table_req          (table_req),
    .table_we           (table_we),
    .table_profile      (table_profile),
    .table_column       (table_column),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .issue              (issue),
    .issue_written      (issue_written),
    .word_active        (word_active),
    .word_shift         (word_shift),
    .pending_valid      (pending_valid),
    .pending_bank       (pending_bank),
    .pending_row        (pending_row),
    .lane_done          (lane_done),
    .lane_done_slot     (lane_done_slot),
    .pending_done       (pending_done),
    .pending_done_slot  (pending_done_slot)
  );

  // ==========================================================================
  // Update lanes and pending buffer
  // ==========================================================================

  logic [LANES-1:0]            lane_read_claim;
  logic [LANES-1:0][2:0]       lane_read_bank;
  logic [LANES-1:0][7:0]       lane_read_row;
  logic [LANES-1:0]            lane_read_active;
  logic [LANES-1:0]            lane_read_displaced;
  logic [LANES-1:0][255:0]     lane_read_data;
  logic [LANES-1:0]            lane_write_claim;
  logic [LANES-1:0][2:0]       lane_write_bank;
  logic [LANES-1:0][7:0]       lane_write_row;
  logic [LANES-1:0][255:0]     lane_write_data;
  logic [LANES-1:0]            fill_valid;
  logic [LANES-1:0]            fill_keep;
  logic [LANES-1:0][255:0]     fill_data;
  logic [LANES-1:0][2:0]       fill_bank;
  logic [LANES-1:0][7:0]       fill_row;
  logic [LANES-1:0]            fill_written;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    xdp_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .issue          (issue),
      .issue_data     (head_data),
      .issue_slot     (head_slot),
      .issue_block    (head_block),
      .word_active    (word_active),
      .word_shift     (word_shift),
      .issue_written  (issue_written),
      .read_claim     (lane_read_claim[lane]),
      .read_bank      (lane_read_bank[lane]),
      .read_row       (lane_read_row[lane]),
      .read_active    (lane_read_active[lane]),
      .read_displaced (lane_read_displaced[lane]),
      .read_data      (lane_read_data[lane]),
      .write_claim    (lane_write_claim[lane]),
      .write_bank     (lane_write_bank[lane]),
      .write_row      (lane_write_row[lane]),
      .write_data     (lane_write_data[lane]),
      .fill_valid     (fill_valid[lane]),
      .fill_keep      (fill_keep[lane]),
      .fill_data      (fill_data[lane]),
      .fill_bank      (fill_bank[lane]),
      .fill_row       (fill_row[lane]),
      .fill_written   (fill_written[lane]),
      .done           (lane_done[lane]),
      .done_slot      (lane_done_slot[lane])
    );
  end

  logic [2:0]          pending_free;
  logic [1:0]          pending_reserve;
  logic                pending_read_req;
  logic [2:0]          pending_read_bank;
  logic [7:0]          pending_read_row;
  logic                pending_read_gnt;
  logic [255:0]        pending_read_data;
  logic                pending_write_req;
  logic [2:0]          pending_write_bank;
  logic [7:0]          pending_write_row;
  logic [255:0]        pending_write_data;
  logic                pending_write_gnt;

  xdp_pending u_pending (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .reserve      (pending_reserve),
    .free_count   (pending_free),
    .fill_valid   (fill_valid),
    .fill_keep    (fill_keep),
    .fill_data    (fill_data),
    .fill_bank    (fill_bank),
    .fill_row     (fill_row),
    .fill_written (fill_written),
    .entry_valid  (pending_valid),
    .entry_bank   (pending_bank),
    .entry_row    (pending_row),
    .read_req     (pending_read_req),
    .read_bank    (pending_read_bank),
    .read_row     (pending_read_row),
    .read_gnt     (pending_read_gnt),
    .read_data    (pending_read_data),
    .write_req    (pending_write_req),
    .write_bank   (pending_write_bank),
    .write_row    (pending_write_row),
    .write_data   (pending_write_data),
    .write_gnt    (pending_write_gnt),
    .done         (pending_done),
    .done_slot    (pending_done_slot),
    .filled       (displaced)
  );

  // ==========================================================================
  // Parity store
  // ==========================================================================

  logic                close_req;
  logic                close_we;
  logic [2:0]          close_bank;
  logic [7:0]          close_row;
  logic [255:0]        close_wdata;
  logic                close_gnt;
  logic                close_rvalid;
  logic [255:0]        close_rdata;

  logic                readout_req;
  logic [2:0]          readout_bank;
  logic [7:0]          readout_row;
  logic                readout_gnt;
  logic                readout_rvalid;
  logic [255:0]        readout_rdata;

  logic                evict_req;
  logic [2:0]          evict_bank;
  logic [7:0]          evict_row;
  logic                evict_gnt;
  logic                evict_rvalid;
  logic [255:0]        evict_rdata;

  logic                refill_req;
  logic [2:0]          refill_bank;
  logic [7:0]          refill_row;
  logic [255:0]        refill_wdata;
  logic                refill_gnt;

  xdp_parity_store u_parity_store (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .wait_limit          (bg_wait_limit),
    .lane_read_claim     (lane_read_claim),
    .lane_read_bank      (lane_read_bank),
    .lane_read_row       (lane_read_row),
    .lane_read_active    (lane_read_active),
    .lane_read_displaced (lane_read_displaced),
    .lane_read_data      (lane_read_data),
    .lane_write_claim    (lane_write_claim),
    .lane_write_bank     (lane_write_bank),
    .lane_write_row      (lane_write_row),
    .lane_write_data     (lane_write_data),
    .pending_free        (pending_free),
    .pending_reserve     (pending_reserve),
    .pending_read_req    (pending_read_req),
    .pending_read_bank   (pending_read_bank),
    .pending_read_row    (pending_read_row),
    .pending_read_gnt    (pending_read_gnt),
    .pending_read_data   (pending_read_data),
    .pending_write_req   (pending_write_req),
    .pending_write_bank  (pending_write_bank),
    .pending_write_row   (pending_write_row),
    .pending_write_data  (pending_write_data),
    .pending_write_gnt   (pending_write_gnt),
    .close_req           (close_req),
    .close_we            (close_we),
    .close_bank          (close_bank),
    .close_row           (close_row),
    .close_wdata         (close_wdata),
    .close_gnt           (close_gnt),
    .close_rvalid        (close_rvalid),
    .close_rdata         (close_rdata),
    .readout_req         (readout_req),
    .readout_bank        (readout_bank),
    .readout_row         (readout_row),
    .readout_gnt         (readout_gnt),
    .readout_rvalid      (readout_rvalid),
    .readout_rdata       (readout_rdata),
    .evict_req           (evict_req),
    .evict_bank          (evict_bank),
    .evict_row           (evict_row),
    .evict_gnt           (evict_gnt),
    .evict_rvalid        (evict_rvalid),
    .evict_rdata         (evict_rdata),
    .refill_req          (refill_req),
    .refill_bank         (refill_bank),
    .refill_row          (refill_row),
    .refill_wdata        (refill_wdata),
    .refill_gnt          (refill_gnt)
  );

  // ==========================================================================
  // Close, readout and spill engines
  // ==========================================================================

  xdp_close u_close (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (close_start),
    .slot      (close_slot),
    .m         (close_m),
    .b         (close_b),
    .x         (close_x),
    .written   (close_written),
    .done      (close_done),
    .bg_req    (close_req),
    .bg_we     (close_we),
    .bg_bank   (close_bank),
    .bg_row    (close_row),
    .bg_wdata  (close_wdata),
    .bg_gnt    (close_gnt),
    .bg_rvalid (close_rvalid),
    .bg_rdata  (close_rdata)
  );

  xdp_readout u_readout (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .scan_en    (scan_en),
    .start      (readout_start),
    .slot       (readout_slot),
    .m          (readout_m),
    .done       (readout_done),
    .bg_req     (readout_req),
    .bg_bank    (readout_bank),
    .bg_row     (readout_row),
    .bg_gnt     (readout_gnt),
    .bg_rvalid  (readout_rvalid),
    .bg_rdata   (readout_rdata),
    .pr_valid   (pr_valid),
    .pr_ready   (pr_ready),
    .pr_data    (pr_data),
    .pr_last    (pr_last),
    .pr_slot    (pr_slot),
    .pr_unit    (pr_unit)
  );

  xdp_spill u_spill (
    .clk         (clk),
    .reset       (reset),
    .port_reset  (port_reset),
    .scan_en     (scan_en),
    .start       (spill_start),
    .refill      (spill_refill),
    .slot        (spill_slot),
    .m           (spill_m),
    .written     (spill_written),
    .addr        (spill_addr),
    .done        (spill_done),
    .error       (spill_error),
    .ev_req      (evict_req),
    .ev_bank     (evict_bank),
    .ev_row      (evict_row),
    .ev_gnt      (evict_gnt),
    .ev_rvalid   (evict_rvalid),
    .ev_rdata    (evict_rdata),
    .rf_req      (refill_req),
    .rf_bank     (refill_bank),
    .rf_row      (refill_row),
    .rf_wdata    (refill_wdata),
    .rf_gnt      (refill_gnt),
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
    .axi_rlast   (axi_rlast)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A block that dispatch takes straight from the input register issues in
  // C1. Its lane write claims follow in C4 (group A) and C5 (group B), and
  // the bank write one cycle later, so every such update is in its bank by
  // the end of C6. Displaced reads are finished by the pending buffer and
  // fall outside this bound.
  logic                prompt_issue;

  assign prompt_issue = issue && fifo_empty;

  assert property (@(posedge clk) disable iff (reset !== 1'b0) prompt_issue |-> $past(wr_valid && wr_ready));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check_lane
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      $past(prompt_issue, 3) && $past(word_active[lane], 2) && !$past(lane_read_displaced[lane], 2)
      |-> lane_write_claim[lane]
          && (lane_write_bank[lane] == {1'b0, 1'(lane), $past(head_block[0], 3)})
          && (lane_write_row[lane] == $past({head_slot, head_block[6:1]}, 3)));

    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      $past(prompt_issue, 4) && $past(word_active[lane + 2], 3) && !$past(lane_read_displaced[lane], 2)
      |-> lane_write_claim[lane]
          && (lane_write_bank[lane] == {1'b1, 1'(lane), $past(head_block[0], 4)})
          && (lane_write_row[lane] == $past({head_slot, head_block[6:1]}, 4)));
  end

endmodule
