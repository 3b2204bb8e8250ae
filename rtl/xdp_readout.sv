// ============================================================================
// xdp_readout.sv
// Parity readout buffer and output port
// ============================================================================

module xdp_readout (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
  input  logic          scan_en,

  input  logic          start,
  input  logic [1:0]    slot,
  input  logic [2:0]    m,
  output logic          done,

  // background port into the parity store, reads only
  output logic          bg_req,
  output logic [2:0]    bg_bank,
  output logic [7:0]    bg_row,
  input  logic          bg_gnt,
  input  logic          bg_rvalid,
  input  logic [255:0]  bg_rdata,

  // parity out
  output logic          pr_valid,
  input  logic          pr_ready,
  output logic [127:0]  pr_data,
  output logic          pr_last,
  output logic [1:0]    pr_slot,
  output logic [1:0]    pr_unit
);

  // ==========================================================================
  // Job
  // ==========================================================================

  // Block indices run over the whole job: bits 8:7 are the unit and bits 6:0
  // the block. Bit 9 marks the end of a four-unit job.
  logic        active;
  logic [1:0]  job_slot;
  logic [9:0]  job_blocks;
  logic [1:0]  last_unit;

  always_ff @(posedge clk) begin
    if (start) begin
      job_slot   <= slot;
      job_blocks <= {m, 7'd0};
      last_unit  <= 2'(m - 3'd1);
    end
  end

  // ==========================================================================
  // Bank reads into the buffer
  // ==========================================================================

  logic [9:0]  issue_index;
  logic [9:0]  fill_index;
  logic [9:0]  read_index;
  logic [9:0]  buffer_used;
  logic        port_free;
  logic        issue_bank_read;

  assign port_free       = !bg_req || bg_gnt;
  assign buffer_used     = issue_index - read_index;
  assign issue_bank_read = active && port_free && (issue_index != job_blocks) && (buffer_used < 10'd128);

  always_ff @(posedge clk) begin
    if (reset) begin
      bg_req  <= 1'b0;
      bg_bank <= '0;
      bg_row  <= '0;
    end
    else if (issue_bank_read) begin
      bg_req  <= 1'b1;
      bg_bank <= {issue_index[8:7], issue_index[0]};
      bg_row  <= {job_slot, issue_index[6:1]};
    end
    else if (bg_gnt) begin
      bg_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  // Block k of every unit uses macro k[0] at row k[6:1]. A buffer read takes
  // its macro ahead of returning bank data, which then waits one cycle in
  // the hold register. Returns and reads would otherwise fall into step on
  // the same macro and cost a cycle on every block.
  logic          arrive;
  logic [8:0]    arrive_index;
  logic          fetch_valid;
  logic          fetch_high;
  logic [8:0]    fetch_index;
  logic [255:0]  fetch_data;
  logic          skid_valid;
  logic          hold_valid;
  logic [255:0]  hold_data;
  logic          return_index;
  logic          return_blocked;
  logic          return_direct;
  logic          issue_buffer_read;
  logic [1:0]    macro_write;
  logic [1:0]    macro_read;
  logic [1:0]    macro_from_hold;
  logic [5:0]    macro_row [2];
  logic [255:0]  macro_rdata [2];
  logic [255:0]  arrive_data;
  logic          hold_clk;

  assign issue_buffer_read = active && (read_index != fill_index) && !(hold_valid && (fill_index[0] == read_index[0]))
                           && !arrive && (!fetch_valid || (fetch_high && !skid_valid));

  // a new return is for the block after the held one
  assign return_index   = fill_index[0] ^ hold_valid;
  assign return_blocked = bg_rvalid && issue_buffer_read && (return_index == read_index[0]);
  assign return_direct  = bg_rvalid && !return_blocked;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      macro_from_hold[j] = hold_valid && (fill_index[0] == 1'(j));
      macro_write[j]     = macro_from_hold[j] || (return_direct && (return_index == 1'(j)));
      macro_read[j]      = issue_buffer_read && (read_index[0] == 1'(j));
      macro_row[j]       = macro_read[j] ? read_index[6:1] : ((fill_index[0] == 1'(j)) ? fill_index[6:1] : 6'(fill_index[6:1] + 6'(fill_index[0])));
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_buffer
    xdp_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (macro_write[j] || macro_read[j]),
      .we    (macro_write[j]),
      .addr  (macro_row[j]),
      .wdata (macro_from_hold[j] ? hold_data : bg_rdata),
      .rdata (macro_rdata[j])
    );
  end

  assign arrive_data = macro_rdata[arrive_index[0]];

  always_ff @(posedge clk) begin
    if (reset)
      hold_valid <= 1'b0;
    else
      hold_valid <= return_blocked;
  end

  xdp_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (return_blocked),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= bg_rdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active       <= 1'b0;
      issue_index  <= '0;
      fill_index   <= '0;
      read_index   <= '0;
      arrive       <= 1'b0;
      arrive_index <= '0;
    end
    else begin
      if (start) begin
        active      <= 1'b1;
        issue_index <= '0;
        fill_index  <= '0;
        read_index  <= '0;
      end
      else if (done) begin
        active <= 1'b0;
      end
      else begin
        if (issue_bank_read)
          issue_index <= issue_index + 10'd1;
        fill_index <= fill_index + 10'(hold_valid) + 10'(return_direct);
        if (issue_buffer_read)
          read_index <= read_index + 10'd1;
      end
      arrive       <= issue_buffer_read;
      arrive_index <= read_index[8:0];
    end
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  // The low beat of an arriving block goes straight to the output stage when
  // it can, and the whole block is kept in fetch_data for the high beat. A
  // buffer read is made only when fetch_data will be free on its arrival.
  logic          beat_valid;
  logic [127:0]  beat_data;
  logic          beat_last;
  logic [1:0]    beat_unit;
  logic          beat_take;
  logic          fetch_clk;

  always_comb begin
    if (fetch_valid) begin
      beat_valid = 1'b1;
      beat_data  = fetch_high ? fetch_data[255:128] : fetch_data[127:0];
      beat_last  = fetch_high && (fetch_index[6:0] == 7'd127);
      beat_unit  = fetch_index[8:7];
    end
    else begin
      beat_valid = arrive;
      beat_data  = arrive_data[127:0];
      beat_last  = 1'b0;
      beat_unit  = arrive_index[8:7];
    end
  end

  assign beat_take = beat_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_high  <= 1'b0;
      fetch_index <= '0;
    end
    else if (arrive) begin
      fetch_valid <= 1'b1;
      fetch_high  <= beat_take;
      fetch_index <= arrive_index;
    end
    else if (fetch_valid && beat_take) begin
      fetch_valid <= !fetch_high;
      fetch_high  <= 1'b1;
    end
  end

  xdp_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_data <= arrive_data;
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // pr_ready reaches only the two clock gates and the valid flags, because
  // it arrives late in the cycle. The skid register holds a beat that was
  // offered while the output was stalled.
  logic [127:0]  skid_data;
  logic          skid_last;
  logic [1:0]    skid_unit;
  logic          output_open;
  logic          output_clk;
  logic          skid_clk;

  assign output_open = !pr_valid || pr_ready;

  always_ff @(posedge clk) begin
    if (port_reset)
      pr_valid <= 1'b0;
    else if (output_open)
      pr_valid <= skid_valid || beat_take;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else if (output_open)
      skid_valid <= 1'b0;
    else if (beat_take)
      skid_valid <= 1'b1;
  end

  xdp_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (reset || (output_open && (skid_valid || beat_take))),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      pr_last <= 1'b0;
      pr_unit <= '0;
      pr_slot <= '0;
    end
    else if (skid_valid) begin
      pr_last <= skid_last;
      pr_unit <= skid_unit;
      pr_slot <= job_slot;
    end
    else begin
      pr_last <= beat_last;
      pr_unit <= beat_unit;
      pr_slot <= job_slot;
    end
  end

  always_ff @(posedge output_clk) begin
    pr_data <= skid_valid ? skid_data : beat_data;
  end

  xdp_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (!output_open && beat_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
    skid_unit <= beat_unit;
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= active && pr_valid && pr_ready && pr_last && (pr_unit == last_unit);
  end

endmodule
